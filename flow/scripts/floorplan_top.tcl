source $::env(FLOW_DIR)/scripts/floorplan_common.tcl
read_netlist $::env(STAGE_INPUT)

# ABC BUFFERS
if {[setting REMOVE_ABC_BUFFERS]} {
  remove_buffers
}
remove_tie_fanout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# MACROS
# Tiles in the order of their hypotheses, banks by the index of their slot
# in the burst buffer
set tiles {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_tile(\d+)$} $name -> index]} {
    dict set tiles $index $inst
  } elseif {[regexp {g_bank\[(\d+)\]} $name -> index]} {
    dict set banks $index $inst
  } else {
    error "block $name is neither a tile nor a bank"
  }
}
if {[dict size $tiles] != 6 || [dict size $banks] != 8} {
  error "found [dict size $tiles] tiles and [dict size $banks] banks, expected 6 and 8"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [[dict get $banks 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# OUTLINE
# Three tiles side by side set the width. The spine between the tile rows
# gets the height that brings the top's own cells to the target utilization
# of its placeable area, which leaves out the tiles, the SRAMs with their
# halos, the channels and the pin strip.
set halo [setting MACRO_HALO]
set tile_channel [snap_down [setting TILE_CHANNEL] $site_width]
set spine_channel [snap_up [setting SPINE_CHANNEL] $row_height]
set pin_strip [snap_up [setting PIN_STRIP] $row_height]
set street [snap_up [setting SRAM_STREET] $row_height]
set sram_gap [snap_up [setting SRAM_GAP] $site_width]

set cell_area [scan_cell_area]
set core_width [expr {3 * $tile_width + 2 * $tile_channel}]
set keepout [expr {8 * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set placeable [expr {$cell_area / ([setting CORE_UTILIZATION] / 100.0)}]
set spine [snap_up [expr {($placeable + $keepout) / $core_width}] $row_height]
set stack [expr {2 * $sram_height + $street + 2 * $halo}]
if {$spine < $stack} {
  set spine [snap_up $stack $row_height]
}
set spine_bottom [expr {$pin_strip + $tile_height + $spine_channel}]
set spine_top [expr {$spine_bottom + $spine}]
set core_height [expr {$spine_top + $spine_channel + $tile_height}]

set margin_x [snap_up [setting CORE_MARGIN] $site_width]
set margin_y [snap_up [setting CORE_MARGIN] $row_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_level_tracks
set placeable [expr {$core_width * $spine - $keepout}]
puts [format "Floorplan: core %.2f x %.2f um, spine %.2f um high, top cell area %.0f um2 with scan flops, %.2f%% of %.0f um2 placeable" \
  $core_width $core_height $spine $cell_area [expr {100 * $cell_area / $placeable}] $placeable]

# TILES
# North row R0 and south row MX, so that every tile's pin edge faces the spine
for {set index 0} {$index < 6} {incr index} {
  set column [expr {$index % 3}]
  set x [expr {$margin_x + $column * ($tile_width + $tile_channel)}]
  if {$index < 3} {
    set y [expr {$margin_y + $spine_top + $spine_channel}]
    set orient R0
  } else {
    set y [expr {$margin_y + $pin_strip}]
    set orient MX
  }
  set inst [dict get $tiles $index]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# SPINE REGIONS
# The spine is cut at the west edge of each SRAM cluster into the channelizer
# end, the first cluster with the middle, and the second cluster with the
# decoder end. The selector takes the east end of the middle, so that each
# tile's metrics are compared in one place and only the wires from the
# tiles' pins are long. A module goes to the region whose list names the
# longest part of its path, or else to the middle. The cuts give every
# region the density of the whole spine, counting the free area that each
# cluster leaves above, below and between its SRAMs.
proc region_of {name} {
  set path [string map {\\ {}} $name]
  set found middle
  set longest 0
  foreach region {channelizer_end middle selector decoder_end lane} setting {WEST_MODULES MIDDLE_MODULES SELECTOR_MODULES EAST_MODULES LANE_MODULES} {
    foreach module [setting $setting] {
      set length [string length $module]
      if {$length > $longest && [string first $module $path] == 0 && [string index $path $length] in {/ . \[}} {
        set found $region
        set longest $length
      }
    }
  }
  return $found
}

# A register of EAST_CONES goes to the decoder end with the gates of its
# input cone, up to the registers, ports and blocks that feed it. The
# reprocessor's go register decides each round from fec_ready and the output
# FIFO's count, both at the east edge, while its output has a whole cycle
# to reach the middle. Placed with the middle, its cone ran from the east
# pin to the first cluster's street, 2.3 mm, and missed by 1.4 ns (r17).
set cone_region [dict create]
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
foreach prefix [setting EAST_CONES] {
  set found {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[is_register [$inst getMaster]] && ($name eq $prefix || [string first "$prefix\$" $name] == 0)} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "EAST_CONES: no register named $prefix"
  }
  set front $found
  set depth 0
  while {[llength $front] > 0 && $depth < 12} {
    set next {}
    foreach inst $front {
      set name [plain_name $inst]
      if {[dict exists $cone_region $name]} continue
      dict set cone_region $name decoder_end
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SET_B}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {[$driver getIoType] ne "OUTPUT"} continue
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isBlock] || [is_register $master]} continue
          lappend next $source
        }
      }
    }
    set front $next
    incr depth
  }
}
puts "East cones: [dict size $cone_region] cells"
proc region_of_inst {inst} {
  set name [plain_name $inst]
  if {[dict exists $::cone_region $name]} {
    return [dict get $::cone_region $name]
  }
  return [region_of [$inst getName]]
}

set region_area [dict create channelizer_end 0.0 middle 0.0 selector 0.0 decoder_end 0.0 lane 0.0]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[is_register $master]} {
    set scan [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {$scan ne "NULL"} {
      set master $scan
    }
  }
  set side [region_of_inst $inst]
  dict set region_area $side [expr {[dict get $region_area $side] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set density [expr {$cell_area / $placeable}]
set cluster_width [expr {2 * $sram_width + $sram_gap + 2 * $halo}]
set cluster_free [expr {$cluster_width * $spine - $keepout / 2}]
# The channelizer end is at least CHANNELIZER_END wide. At its own density
# it would be about 32 um, and the fill writer's wires then overflowed its
# column once the clock tree was in. The middle and the decoder end share
# the rest at one density.
set west_length [snap_near [expr {max([setting CHANNELIZER_END],
  [dict get $region_area channelizer_end] / $density / $spine)}] $site_width]
set middle_area [expr {[dict get $region_area middle] + [dict get $region_area selector]}]
set east_area [expr {$middle_area + [dict get $region_area decoder_end] + [dict get $region_area lane]}]
set east_density [expr {$east_area / ($placeable - $west_length * $spine)}]
set middle_length [snap_near [expr {($middle_area / $east_density - $cluster_free) / $spine}] $site_width]
set selector_length [snap_near [expr {[dict get $region_area selector] / $east_density / $spine}] $site_width]
set east_length [expr {$core_width - 2 * $cluster_width - $west_length - $middle_length}]
if {$middle_length - $selector_length < 2 * $halo || $east_length < 2 * $halo} {
  error "the spine has no room for the middle and the decoder end beside the SRAM clusters"
}
puts [format "Spine: channelizer end %.2f um, cluster %.2f um, middle %.2f um with the selector's %.2f um, cluster %.2f um, decoder end %.2f um" \
  $west_length $cluster_width $middle_length $selector_length $cluster_width $east_length]

# The regions guide the global placer only, which then removes them. It put
# the cells of a region of two boxes into the second alone (r13), so each
# region is one box.
set middle_end [expr {$west_length + $cluster_width + $middle_length}]
set cuts [list 0.0 $west_length [expr {$middle_end - $selector_length}] $middle_end $core_width]
set lower [expr {$margin_y + $spine_bottom}]
set upper [expr {$margin_y + $spine_top}]
set stack_bottom [snap_near [expr {$spine_bottom + ($spine - 2 * $sram_height - $street) / 2}] $row_height]
set boxes [dict create]
foreach name {channelizer_end middle selector decoder_end} left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
  dict set boxes $name [list $left $spine_bottom $right $spine_top]
}

# The reprocessor's lane gets a box of its own at LANE_DENSITY, so that its
# four loop stages stay together, as in a tile. At the east end it spans
# the width east of the second cluster, which is then the decoder end's box.
# In the street it fills the second cluster's street, and the decoder end
# keeps the east end.
if {[llength [setting LANE_MODULES]]} {
  set lane_area [dict get $region_area lane]
  set cluster_end [expr {$middle_end + $cluster_width}]
  if {[setting LANE_SITE] eq "east"} {
    set width [expr {$core_width - $cluster_end}]
    set height [snap_up [expr {min($spine, $lane_area / [setting LANE_DENSITY] / $width)}] $row_height]
    set bottom [snap_near [expr {$spine_bottom + ($spine - $height) / 2}] $row_height]
    dict set boxes lane [list $cluster_end $bottom $core_width [expr {$bottom + $height}]]
    dict set boxes decoder_end [list $middle_end $spine_bottom $cluster_end $spine_top]
  } elseif {[setting LANE_SITE] eq "street"} {
    # The box is as high as the street, and long enough for LANE_DENSITY,
    # but never shorter than the cluster: past the cluster's east edge it
    # reaches into the decoder end, whose box then starts at the lane's
    # end. The rows above and below that reach belong to no box, and take
    # the clock tree's and the repairs' cells beside the lane.
    set bottom [expr {$stack_bottom + $sram_height + $halo}]
    set height [expr {$street - 2 * $halo}]
    set lane_end [expr {$middle_end + max($cluster_width,
      [snap_up [expr {$lane_area / [setting LANE_DENSITY] / $height}] $site_width])}]
    if {$core_width - $lane_end < 2 * $halo} {
      error "the lane's box at LANE_DENSITY leaves the decoder end no room"
    }
    dict set boxes lane [list $middle_end $bottom $lane_end [expr {$bottom + $height}]]
    dict set boxes decoder_end [list $lane_end $spine_bottom $core_width $spine_top]
  } else {
    error "LANE_SITE must be east or street"
  }
}
dict for {name box} $boxes {
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu [expr {$margin_x + $left}]] [dbu [expr {$margin_y + $bottom}]] \
    [dbu [expr {$margin_x + $right}]] [dbu [expr {$margin_y + $top}]]
  odb::dbGroup_create $region $name
  puts [format "Region %s: x %.2f to %.2f um, y %.2f to %.2f um, %.0f um2 of cells in %.0f um2 with the SRAMs" \
    $name $left $right $bottom $top [dict get $region_area $name] [expr {($right - $left) * ($top - $bottom)}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  [$block findGroup [region_of_inst $inst]] addInst $inst
}

# SRAM CLUSTERS
# Banks 0 to 3 west of the middle and 4 to 7 east of it, two in each row.
# The upper row is R0 and the lower row MX, so that all pins, which lie on
# the bottom edge of the macro, face the street between the rows.
set cluster_x [list [expr {$west_length + $halo}] [expr {$west_length + $cluster_width + $middle_length + $halo}]]
dict for {index inst} $banks {
  set cluster [expr {$index / 4}]
  set column [expr {$index % 2}]
  set upper [expr {($index % 4) < 2}]
  set x [expr {$margin_x + [lindex $cluster_x $cluster] + $column * ($sram_width + $sram_gap)}]
  if {$upper} {
    set y [expr {$margin_y + $stack_bottom + $sram_height + $street}]
    set orient R0
  } else {
    set y [expr {$margin_y + $stack_bottom}]
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  create_blockage -region [list [expr {$x - $halo}] [expr {$y - $halo}] \
    [expr {$x + $sram_width + $halo}] [expr {$y + $sram_height + $halo}]]
}
cut_rows

# CHANNELS AND PIN STRIP
# The global placer keeps out of them, and only port buffers and repeaters
# are placed in them later.
set left $margin_x
set right [expr {$margin_x + $core_width}]
create_blockage -soft -region [list $left $margin_y $right [expr {$margin_y + $pin_strip}]]
foreach bottom [list [expr {$spine_bottom - $spine_channel}] $spine_top] {
  create_blockage -soft -region [list $left [expr {$margin_y + $bottom}] $right [expr {$margin_y + $bottom + $spine_channel}]]
}
for {set column 1} {$column < 3} {incr column} {
  set x [expr {$margin_x + $column * $tile_width + ($column - 1) * $tile_channel}]
  foreach {bottom top} [list $pin_strip [expr {$spine_bottom - $spine_channel}] [expr {$spine_top + $spine_channel}] $core_height] {
    create_blockage -soft -region [list $x [expr {$margin_y + $bottom}] [expr {$x + $tile_channel}] [expr {$margin_y + $top}]]
  }
}

# PINS
# core_clk enters the west edge on the spine's centre line, with the
# channelizer ports around it, and the decoder ports face it on the east.
# The AHB, scan and fabric pins spread along the south edge around the
# mouths of the two channels between the southern tiles, which lead them
# through the pin strip to the spine. The AHB data take the eastern channel
# alone, and the scan outputs join the scan inputs at the western one, so
# that neither channel fills.
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set centre [expr {$margin_y + ($spine_bottom + $spine_top) / 2}]
place_pin -pin_name core_clk -layer Metal3 -location [list 0 [snap_near $centre $track_y]] -pin_size {0.8 0.8} -force_to_die_boundary
# The west pins stay within the street's height, since the first cluster's
# SRAMs block Metal2 to Metal4 beside the channelizer end, and pins beside
# them would need vertical wires in its narrow column.
set west_pins [port_names {core_rst_n ch_*}]
set east_pins [port_names {fec_*}]
set west_spread [expr {[setting SRAM_STREET] - 20}]
set spread [expr {$spine - 40}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$centre - $west_spread / 2}] [expr {$centre + $west_spread / 2}]] -pin_names $west_pins
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$centre - $spread / 2}] [expr {$centre + $spread / 2}]] -pin_names $east_pins

set mouths {}
for {set column 1} {$column < 3} {incr column} {
  lappend mouths [expr {($margin_x + $column * $tile_width + ($column - 0.5) * $tile_channel) / $die_width}]
}
set groups [list \
  [lindex $mouths 0] [port_names {fab_clk fab_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready}] \
  [lindex $mouths 1] [port_names {ahb_hwdata* ahb_hreadyout ahb_hrdata* ahb_hresp}] \
  [expr {[lindex $mouths 0] - 0.08}] [port_names {scan_en test_mode scan_in* scan_out*}]]
constrain_pin_groups bottom $groups $die_width 3.0

place_pins -hor_layers {Metal3 Metal5} -ver_layers [setting PIN_LAYERS] -min_distance 0.96
check_pins_on_edge left [concat core_clk $west_pins]
check_pins_on_edge right $east_pins
check_pins_on_edge bottom [concat {*}[dict values $groups]]

write_stage
