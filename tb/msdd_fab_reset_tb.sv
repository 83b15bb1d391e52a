`timescale 1ns / 1ps

module msdd_fab_reset_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 8.51;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam real FAB_FIRST_EDGE_NS = 13.333;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam real SAMPLE_LEAD_NS = 0.5;

  // SWEEPS
  localparam int COMMIT_SPAN = 20;        // release edges per phase, from the first whose reset falls after req rose
  localparam int COMMIT_PHASES = 6;       // core_clk phases at the rise of req
  localparam int SNAPSHOT_SPAN = 8;
  localparam int SNAPSHOT_PHASES = 8;
  localparam int SNAPSHOT_RELEASES = 3;   // release delays after E0, 1, 6 and 11 ns
  localparam int RUN_READS = 12;          // back-to-back counter reads from cycle 2 after the release
  localparam int ALIGN_LIMIT = 24;        // idle cycles that may set the core_clk phase
  localparam int MIN_HITS = 3;            // reset falls per part of a handshake
  localparam int POLL_LIMIT = 64;
  localparam int MAX_FAB_CYCLES = 32768;
  localparam int MAX_REQUESTS = 1024;
  localparam int MAX_REPORTS = 5;         // per monitor

  // REGISTERS
  localparam logic [11:0] ENABLE = 12'h100;
  localparam logic [11:0] COMMIT = 12'h104;
  localparam logic [11:0] STATUS = 12'h108;
  localparam logic [11:0] SNAPSHOT = 12'h10C;
  localparam logic [11:0] PROTOCOL_ERRORS = 12'h11C;
  localparam logic [31:0] COMMIT_BUSY = 32'h1;
  localparam logic [31:0] COMMIT_IGNORED = 32'h2;
  localparam logic [31:0] SNAPSHOT_BUSY = 32'h4;
  localparam int          PROTOCOL_ERRORS_INDEX = 3;
  localparam int          HYPS = msdd_pkg::HYPS;
  localparam int          LANES = msdd_pkg::LANES;

  // SEQUENCER STATES
  // Encodings of state_t in msdd_cfg_seq
  localparam logic [2:0] SEQ_IDLE = 3'd0;
  localparam logic [2:0] SEQ_CHECK = 3'd3;
  localparam logic [2:0] SEQ_APPLY = 3'd4;
  localparam logic [2:0] SEQ_ACK = 3'd5;

  // HANDSHAKE PARTS
  localparam int COMMIT_UNSEEN = 0;              // req high, sequencer still idle
  localparam int COMMIT_SEQUENCING = 1;          // hold, copy, first check cycle
  localparam int COMMIT_LATE = 2;                // last check cycles and apply
  localparam int COMMIT_ACKNOWLEDGED = 3;        // req and ack high
  localparam int COMMIT_LOWERED = 4;             // req low, ack high
  localparam int COMMIT_AFTER = 5;               // req and ack low
  localparam int COMMIT_PARTS = 6;
  localparam int SNAPSHOT_UNSAMPLED = 0;         // snap_req high, not yet in the first synchronizer stage
  localparam int SNAPSHOT_SYNCHRONIZING = 1;     // snap_req high and in the synchronizer, snap_ack low
  localparam int SNAPSHOT_ACKNOWLEDGED = 2;      // snap_req and snap_ack high
  localparam int SNAPSHOT_LOWERED = 3;           // snap_req low, snap_ack high
  localparam int SNAPSHOT_AFTER = 4;             // snap_req and snap_ack low
  localparam int SNAPSHOT_PARTS = 5;

  // MONITORS
  localparam int UNANSWERED_COMMIT = 0;
  localparam int LOST_COMMIT = 1;
  localparam int UNANSWERED_SNAPSHOT = 2;
  localparam int STALE_READ = 3;
  localparam int LATE_LOAD = 4;
  localparam int WRONG_READ = 5;
  localparam int BENCH_ERROR = 6;
  localparam int MONITORS = 7;

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_clk = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        ch_valid = 1'b0;
  logic        ch_ready;
  logic [7:0]  ch_i = '0;
  logic [7:0]  ch_q = '0;
  logic        ch_start = 1'b0;
  logic        ch_end = 1'b0;
  logic [7:0]  ch_tag = '0;
  logic        fec_valid;
  logic        fec_ready = 1'b1;
  logic        fec_header;
  logic [1:0]  fec_slot;
  logic [55:0] fec_data;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  msdd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ch_valid      (ch_valid),
    .ch_ready      (ch_ready),
    .ch_i          (ch_i),
    .ch_q          (ch_q),
    .ch_start      (ch_start),
    .ch_end        (ch_end),
    .ch_tag        (ch_tag),
    .fec_valid     (fec_valid),
    .fec_ready     (fec_ready),
    .fec_header    (fec_header),
    .fec_slot      (fec_slot),
    .fec_data      (fec_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // TALLIES
  int commit_trials = 0;
  int applied = 0;
  int ignored = 0;
  int snapshot_trials = 0;
  int reads_checked = 0;
  int loads = 0;
  int changes = 0;
  int failures [0:MONITORS-1];
  int shown [0:MONITORS-1];
  int commit_hits [0:COMMIT_PARTS-1];
  int commit_cut_applied [0:COMMIT_PARTS-1];
  int commit_lost [0:COMMIT_PARTS-1];
  int snapshot_hits [0:SNAPSHOT_PARTS-1];
  int snapshot_cut_copied [0:SNAPSHOT_PARTS-1];
  int snapshot_failed [0:SNAPSHOT_PARTS-1];      // trials with a snapshot or read monitor failing
  int late_acknowledges = 0;
  int late_snapshot_acknowledges = 0;
  int late_copies = 0;
  int read_outcome [0:RUN_READS-1][0:2];   // 0, snapshot of the latest request, other

  task automatic fail(input int monitor, input string text);
    failures[monitor]++;
    shown[monitor]++;
    if (shown[monitor] <= MAX_REPORTS)
      $display("%s", text);
  endtask

  function automatic real wrap(input real value, input real period);
    return value - period * $floor(value / period);
  endfunction

  function automatic bit active_reset_values();
    if (dut.u_control.active_enable !== '0)
      return 1'b0;
    for (int h = 0; h < HYPS; h++)
      if (dut.u_control.active_freq[h] !== '0)
        return 1'b0;
    return 1'b1;
  endfunction

  // CLOCKS
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(FAB_FIRST_EDGE_NS);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  realtime last_core_edge = 0.0;

  always @(posedge core_clk)
    last_core_edge = $realtime;

  // WIDTH OF THE FABRIC RESET
  // The fabric may release fab_rst_n anywhere in its 11 ns input delay, and
  // the snapshot sweep uses three such delays. Its unsampled part lasts under
  // a core_clk period, so a single delay misses it at some widths.
  real reset_ns;
  real release_ns = INPUT_DELAY_NS;
  int  first_offset;   // smallest release offset whose reset falls after the request rose

  function automatic real release_delay(input int index);
    return INPUT_DELAY_NS + 5.0 * index;
  endfunction

  function automatic int offset_for(input real delay);
    int offset;

    offset = int'($floor((reset_ns - delay) / FAB_PERIOD_NS)) + 1;
    return offset < 0 ? 0 : offset;
  endfunction

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      $display("ERROR the run needs +reset_ns=<low time of fab_rst_n in ns>");
      $finish;
    end
    if (reset_ns <= 0.0) begin
      $display("ERROR the run needs a positive +reset_ns, not %0.3f", reset_ns);
      $finish;
    end
    first_offset = offset_for(INPUT_DELAY_NS);
  end

  // COMMIT MONITORS
  int          commit_rises = 0;
  bit          applied_since_request = 1'b0;
  bit          commit_cut = 1'b0;              // from the fall of fab_rst_n to the next rise of req
  bit          watch_cut = 1'b0;               // from the cut commit to the apply of the one after the reset
  bit          watch_closing = 1'b0;
  logic [31:0] cut_first_enable = '0;
  logic [31:0] cut_second_enable = '0;
  bit          cut_second_seen = 1'b0;

  always @(posedge dut.u_control.u_ahb_regs.req) begin
    commit_rises++;
    applied_since_request = 1'b0;
    if (commit_cut)
      watch_closing = 1'b1;
    commit_cut = 1'b0;
  end

  always @(dut.u_control.u_cfg_seq.state) begin
    if (dut.u_control.u_cfg_seq.state == SEQ_APPLY) begin
      applied_since_request = 1'b1;
      if (watch_closing) begin
        watch_cut = 1'b0;
        watch_closing = 1'b0;
      end
    end
  end

  always @(negedge dut.u_control.u_ahb_regs.req) begin
    if (fab_rst_n === 1'b1 && !applied_since_request)
      fail(UNANSWERED_COMMIT, $sformatf("UNANSWERED COMMIT %0.3f ns: req fell, no apply since it rose", $realtime));
  end

  always @(posedge dut.u_control.u_cfg_seq.ack) begin
    if (commit_cut)
      late_acknowledges++;
  end

  // A cut commit may leave the core with the set before it or with its own.
  always @(dut.u_control.active_enable) begin
    if (watch_cut) begin
      if (32'(dut.u_control.active_enable) === cut_second_enable)
        cut_second_seen = 1'b1;
      else if (32'(dut.u_control.active_enable) !== cut_first_enable)
        fail(BENCH_ERROR, $sformatf("ERROR %0.3f ns: active enable %h after a cut commit, neither %h nor %h",
                                    $realtime, dut.u_control.active_enable, cut_first_enable, cut_second_enable));
    end
  end

  // SNAPSHOT MONITORS
  int          snap_rises = 0;
  bit          copied_since_request = 1'b0;
  bit          snapshot_cut = 1'b0;            // from the fall of fab_rst_n to the next rise of snap_req
  bit          cut_copied = 1'b0;
  logic [15:0] last_copy = '0;
  logic [15:0] copy_value [0:MAX_REQUESTS-1];
  bit          copy_seen [0:MAX_REQUESTS-1];

  always @(posedge dut.u_control.u_ahb_regs.snap_req) begin
    snap_rises++;
    copied_since_request = 1'b0;
    snapshot_cut = 1'b0;
    if (snap_rises >= MAX_REQUESTS) begin
      $display("ERROR the run needs more than %0d snapshot requests", MAX_REQUESTS);
      $finish;
    end
  end

  // The value copied is read 1 ps after the gated clock edge, once the
  // snapshot registers have taken it.
  always @(posedge dut.u_control.u_counters.snapshot_clk) begin
    int request;

    if (core_rst_n === 1'b1) begin
      request = snap_rises;
      copied_since_request = 1'b1;
      if (snapshot_cut) begin
        late_copies++;
        cut_copied = 1'b1;
      end
      #0.001;
      last_copy = dut.u_control.u_counters.snapshot[PROTOCOL_ERRORS_INDEX];
      copy_value[request] = last_copy;
      copy_seen[request] = 1'b1;
    end
  end

  always @(posedge dut.u_control.u_counters.snap_ack) begin
    if (snapshot_cut)
      late_snapshot_acknowledges++;
  end

  always @(negedge dut.u_control.u_ahb_regs.snap_req) begin
    if (fab_rst_n === 1'b1 && !copied_since_request)
      fail(UNANSWERED_SNAPSHOT, $sformatf("UNANSWERED SNAPSHOT %0.3f ns: snap_req fell, no copy since it rose",
                                          $realtime));
  end

  // CROSSING MONITORS
  // count_hold takes a snapshot register at a fab_clk edge when count_load is
  // high before it. No snapshot register may have changed since the edge
  // before, and a load while snap_req is high needs the copy for it.
  realtime last_fab_edge = 0.0;
  realtime last_change = -1.0;
  logic    load_seen;

  always @(dut.u_control.u_counters.snapshot) begin
    changes++;
    last_change = $realtime;
  end

  always @(posedge fab_clk) begin
    load_seen = dut.u_control.u_ahb_regs.count_load;
    if (load_seen === 1'b1) begin
      loads++;
      if (dut.u_control.u_ahb_regs.snap_req === 1'b1 && !copied_since_request)
        fail(STALE_READ, $sformatf("STALE %0.3f ns: count_hold loaded, snap_req high and not yet copied", $realtime));
      if (last_change > last_fab_edge)
        fail(LATE_LOAD, $sformatf("LATE %0.3f ns: count_hold loaded, a snapshot register changed %0.3f ns before the edge",
                                  $realtime, $realtime - last_change));
    end else if (load_seen !== 1'b0 && fab_rst_n === 1'b1) begin
      fail(BENCH_ERROR, $sformatf("ERROR %0.3f ns: count_load is %b", $realtime, load_seen));
    end
    last_fab_edge = $realtime;
  end

  // CHANNELIZER SOURCE
  // A symbol with no burst open in every core cycle counts a protocol error
  // in every cycle.
  bit strays_on = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(INPUT_DELAY_NS);
      ch_valid = strays_on;
      ch_i = ch_i + 8'd17;
      ch_q = ch_q - 8'd11;
    end
  end

  // AHB MASTER
  // One call is one fab_clk cycle: the address phase of a transfer, or none,
  // and the data phase of the transfer before it. What a counter read must
  // return is decided by the state just before the end of its address phase.
  int          fab_cycle = 0;
  bit          data_write = 1'b0;
  bit          data_read = 1'b0;
  logic [31:0] data_word = '0;
  int          data_cycle = 0;
  logic [31:0] read_data [0:MAX_FAB_CYCLES-1];
  bit          address_busy [0:MAX_FAB_CYCLES-1];
  int          address_request [0:MAX_FAB_CYCLES-1];
  logic [15:0] address_last [0:MAX_FAB_CYCLES-1];
  int          release_cycle = -MAX_FAB_CYCLES;   // call that drives cycle 1 after the last fabric reset

  task automatic bus(input bit transfer, input bit write, input logic [11:0] address, input logic [31:0] word);
    #(INPUT_DELAY_NS);
    ahb_hwdata = data_write ? data_word : '0;
    ahb_hsel = transfer;
    ahb_htrans = transfer ? 2'b10 : 2'b00;
    ahb_haddr = transfer ? address : '0;
    ahb_hwrite = transfer && write;
    ahb_hsize = transfer ? 3'b010 : 3'b000;
    #(FAB_PERIOD_NS - INPUT_DELAY_NS - SAMPLE_LEAD_NS);
    if (data_read)
      read_data[data_cycle] = ahb_hrdata;
    address_busy[fab_cycle] = dut.u_control.u_ahb_regs.snap_req === 1'b1
                              || dut.u_control.u_ahb_regs.snap_ack_sync === 1'b1;
    address_request[fab_cycle] = snap_rises;
    address_last[fab_cycle] = last_copy;
    data_write = transfer && write;
    data_read = transfer && !write;
    data_word = word;
    data_cycle = fab_cycle;
    @(posedge fab_clk);
    fab_cycle++;
    if (fab_cycle >= MAX_FAB_CYCLES) begin
      $display("ERROR the run needs more than %0d fab cycles", MAX_FAB_CYCLES);
      $finish;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      bus(1'b0, 1'b0, '0, '0);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] word);
    bus(1'b1, 1'b1, address, word);
  endtask

  task automatic wait_status_low(input logic [31:0] mask, input string why, output logic [31:0] status);
    int polls;
    int issued;
    bit low_seen;

    polls = 0;
    low_seen = 1'b0;
    while (!low_seen && polls < POLL_LIMIT) begin
      issued = fab_cycle;
      bus(1'b1, 1'b0, STATUS, '0);
      bus(1'b0, 1'b0, '0, '0);
      status = read_data[issued];
      low_seen = !$isunknown(status) && (status & mask) == '0;
      polls++;
    end
    if (!low_seen)
      fail(BENCH_ERROR, $sformatf("ERROR %s: STATUS still %h after %0d polls", why, status, polls));
  endtask

  // Sets the core_clk phase, the time since the last core_clk edge, at the
  // request edge that lies lead cycles after the next call.
  task automatic align(input real target, input int lead);
    int  best;
    real best_error;
    real phase;
    real error;

    best = 0;
    best_error = CORE_PERIOD_NS;
    for (int cycles = 0; cycles < ALIGN_LIMIT; cycles++) begin
      phase = wrap($realtime + (cycles + lead) * FAB_PERIOD_NS - last_core_edge, CORE_PERIOD_NS);
      error = wrap(phase - target + CORE_PERIOD_NS / 2.0, CORE_PERIOD_NS) - CORE_PERIOD_NS / 2.0;
      if (error < 0.0)
        error = -error;
      if (error < best_error) begin
        best = cycles;
        best_error = error;
      end
    end
    idle(best);
  endtask

  // HANDSHAKE PART AT THE FALL
  int fall_part = 0;

  function automatic int commit_part();
    logic [2:0] state;
    logic [4:0] word;

    state = dut.u_control.u_cfg_seq.state;
    word = 5'(dut.u_control.u_cfg_seq.word);
    if (dut.u_control.u_ahb_regs.req === 1'b1) begin
      if (state == SEQ_IDLE)
        return COMMIT_UNSEEN;
      if ((state == SEQ_CHECK && word >= 5'd1) || state == SEQ_APPLY)
        return COMMIT_LATE;
      if (state == SEQ_ACK)
        return COMMIT_ACKNOWLEDGED;
      return COMMIT_SEQUENCING;
    end
    if (dut.u_control.u_cfg_seq.ack === 1'b1)
      return COMMIT_LOWERED;
    return COMMIT_AFTER;
  endfunction

  function automatic int snapshot_part();
    if (dut.u_control.u_ahb_regs.snap_req === 1'b1) begin
      if (dut.u_control.u_counters.snap_ack === 1'b1)
        return SNAPSHOT_ACKNOWLEDGED;
      if (dut.u_control.u_counters.u_sync_snap_req.stage[0] === 1'b1)
        return SNAPSHOT_SYNCHRONIZING;
      return SNAPSHOT_UNSAMPLED;
    end
    if (dut.u_control.u_counters.snap_ack === 1'b1)
      return SNAPSHOT_LOWERED;
    return SNAPSHOT_AFTER;
  endfunction

  function automatic string commit_part_name(input int part);
    case (part)
      COMMIT_UNSEEN: return "unseen";
      COMMIT_SEQUENCING: return "sequencing";
      COMMIT_LATE: return "late";
      COMMIT_ACKNOWLEDGED: return "acknowledged";
      COMMIT_LOWERED: return "lowered";
      default: return "after";
    endcase
  endfunction

  function automatic string snapshot_part_name(input int part);
    case (part)
      SNAPSHOT_UNSAMPLED: return "unsampled";
      SNAPSHOT_SYNCHRONIZING: return "synchronizing";
      SNAPSHOT_ACKNOWLEDGED: return "acknowledged";
      SNAPSHOT_LOWERED: return "lowered";
      default: return "after";
    endcase
  endfunction

  // FABRIC RESET
  // Called at the edge that begins the data phase of the write that raises
  // the request. fab_rst_n falls reset_ns before the release, which comes
  // release_ns after the fab_clk edge E0, cycles edges after the one at
  // which the request rose.
  task automatic fabric_reset(input int cycles, input bit commit);
    fork
      begin
        @(posedge fab_clk);
        #(cycles * FAB_PERIOD_NS + release_ns - reset_ns);
        if (commit) begin
          fall_part = commit_part();
          commit_hits[fall_part]++;
          commit_cut = 1'b1;
        end else begin
          fall_part = snapshot_part();
          snapshot_hits[fall_part]++;
          snapshot_cut = 1'b1;
        end
        fab_rst_n = 1'b0;
        #(reset_ns);
        fab_rst_n = 1'b1;
      end
    join_none
  endtask

  // COMMIT TRIAL
  task automatic commit_trial(input int position);
    int          cycles;
    real         phase;
    int          rises;
    logic [31:0] first_enable;
    logic [31:0] second_enable;
    logic [15:0] first_freq;
    logic [15:0] last_freq;
    logic [31:0] status;

    release_ns = INPUT_DELAY_NS;
    cycles = first_offset + position % COMMIT_SPAN;
    phase = (position / COMMIT_SPAN + 0.5) * CORE_PERIOD_NS / COMMIT_PHASES;
    first_enable = 32'((position * 389) % ((1 << HYPS) - 1) + 1);
    second_enable = 32'((position * 1201 + 7) % ((1 << HYPS) - 1) + 1);
    if (second_enable == first_enable)
      second_enable = first_enable % ((1 << HYPS) - 1) + 1;
    first_freq = 16'(position * 4099 + 1);
    last_freq = 16'(position * 733 + 2);

    // Known configuration in the core
    write(12'h000, 32'(first_freq));
    write(12'(16 * ((HYPS - 1) / LANES) + 4 * ((HYPS - 1) % LANES)), 32'(last_freq));
    write(ENABLE, first_enable);
    write(COMMIT, 32'h1);
    wait_status_low(COMMIT_BUSY, $sformatf("commit trial %0d, first commit", position), status);
    idle(2);
    if (32'(dut.u_control.active_enable) !== first_enable || dut.u_control.active_freq[0] !== first_freq
        || dut.u_control.active_freq[HYPS-1] !== last_freq)
      fail(BENCH_ERROR, $sformatf("ERROR commit trial %0d: first commit left enable %h, frequencies %h %h, not %h, %h %h",
                                  position, dut.u_control.active_enable, dut.u_control.active_freq[0],
                                  dut.u_control.active_freq[HYPS-1], first_enable, first_freq, last_freq));

    // Second commit, cut by the fabric reset
    write(ENABLE, second_enable);
    cut_first_enable = first_enable;
    cut_second_enable = second_enable;
    cut_second_seen = 1'b0;
    watch_cut = 1'b1;
    watch_closing = 1'b0;
    align(phase, 2);
    rises = commit_rises;
    write(COMMIT, 32'h1);
    fabric_reset(cycles, 1'b1);
    idle(1 + cycles);

    // Commit in cycle 1 after the release, with the reset values
    release_cycle = fab_cycle;
    write(COMMIT, 32'h1);

    // Counted after the next edge, since req may rise at the edge just passed
    if (commit_rises != rises + 1)
      fail(BENCH_ERROR, $sformatf("ERROR commit trial %0d: req rose %0d times before the reset, not once",
                                  position, commit_rises - rises));
    wait_status_low(COMMIT_BUSY, $sformatf("commit trial %0d, commit after the reset", position), status);
    idle(4);
    watch_cut = 1'b0;
    commit_trials++;

    // A cut commit is abandoned if the core sees req fall before the apply.
    if (cut_second_seen)
      commit_cut_applied[fall_part]++;
    if (cut_second_seen != (fall_part >= COMMIT_LATE))
      fail(BENCH_ERROR, $sformatf("ERROR commit trial %0d: the reset fell in part %s and the cut commit was %s",
                                  position, commit_part_name(fall_part), cut_second_seen ? "applied" : "abandoned"));
    if ((status & COMMIT_IGNORED) != '0) begin
      ignored++;
      write(STATUS, COMMIT_IGNORED);
      idle(1);
    end else if (active_reset_values()) begin
      applied++;
    end else begin
      commit_lost[fall_part]++;
      fail(LOST_COMMIT, $sformatf("LOST commit trial %0d, part %s: commit taken, active enable %h, frequency 0 %h",
                                  position, commit_part_name(fall_part), dut.u_control.active_enable,
                                  dut.u_control.active_freq[0]));
    end
  endtask

  // SNAPSHOT TRIAL
  task automatic check_read(input int cycle, input int reads_after);
    logic [31:0] value;
    int          request;
    bit          fresh;               // the copy for the request pending at the address phase
    bit          good;
    string       expected;

    value = read_data[cycle];
    request = address_request[cycle];
    fresh = copy_seen[request] && value === 32'(copy_value[request]);
    if (cycle - release_cycle < 2) begin
      good = value === '0;
      expected = "0 (first two cycles after the reset)";
    end else if (address_busy[cycle]) begin
      good = value === '0 || fresh;
      if (copy_seen[request])
        expected = $sformatf("0 or %h (SNAPSHOT_BUSY)", copy_value[request]);
      else
        expected = "0 (SNAPSHOT_BUSY, no copy yet)";
    end else begin
      good = value === 32'(address_last[cycle]);
      expected = $sformatf("%h (last snapshot)", address_last[cycle]);
    end
    reads_checked++;
    if (reads_after < RUN_READS) begin
      if (value === '0)
        read_outcome[reads_after][0]++;
      else if (fresh)
        read_outcome[reads_after][1]++;
      else
        read_outcome[reads_after][2]++;
    end
    if (!good)
      fail(WRONG_READ, $sformatf("WRONG snapshot trial %0d, part %s: read in cycle %0d returned %h, expected %s",
                                 snapshot_trials, snapshot_part_name(fall_part), cycle - release_cycle + 1, value,
                                 expected));
  endtask

  task automatic snapshot_trial(input int position);
    int          cycles;
    real         phase;
    int          rises;
    int          first;
    int          last;
    int          failed;
    logic [31:0] status;

    release_ns = release_delay(position / (SNAPSHOT_SPAN * SNAPSHOT_PHASES));
    cycles = offset_for(release_ns) + position % SNAPSHOT_SPAN;
    failed = failures[UNANSWERED_SNAPSHOT] + failures[STALE_READ] + failures[LATE_LOAD] + failures[WRONG_READ];
    phase = (position / SNAPSHOT_SPAN % SNAPSHOT_PHASES + 0.5) * CORE_PERIOD_NS / SNAPSHOT_PHASES;

    // Snapshot cut by the fabric reset
    align(phase, 2);
    rises = snap_rises;
    cut_copied = 1'b0;
    write(SNAPSHOT, 32'h1);
    fabric_reset(cycles, 1'b0);
    idle(1 + cycles);

    // Snapshot in cycle 1 after the release, counter reads from cycle 2
    release_cycle = fab_cycle;
    write(SNAPSHOT, 32'h1);
    if (snap_rises != rises + 1)
      fail(BENCH_ERROR, $sformatf("ERROR snapshot trial %0d: snap_req rose %0d times before the reset, not once",
                                  position, snap_rises - rises));
    first = fab_cycle;
    repeat (RUN_READS)
      bus(1'b1, 1'b0, PROTOCOL_ERRORS, '0);
    idle(1);
    wait_status_low(SNAPSHOT_BUSY, $sformatf("snapshot trial %0d", position), status);
    last = fab_cycle;
    bus(1'b1, 1'b0, PROTOCOL_ERRORS, '0);
    idle(1);

    for (int read = 0; read < RUN_READS; read++)
      check_read(first + read, read);
    check_read(last, RUN_READS);
    snapshot_trials++;
    if (failures[UNANSWERED_SNAPSHOT] + failures[STALE_READ] + failures[LATE_LOAD] + failures[WRONG_READ] != failed)
      snapshot_failed[fall_part]++;

    // The core copies for a cut request once its first synchronizer stage holds it.
    if (cut_copied)
      snapshot_cut_copied[fall_part]++;
    if (copy_seen[rises + 1] != (fall_part != SNAPSHOT_UNSAMPLED))
      fail(BENCH_ERROR, $sformatf("ERROR snapshot trial %0d: the reset fell in part %s and the core %s",
                                  position, snapshot_part_name(fall_part),
                                  copy_seen[rises + 1] ? "copied for the cut request" : "did not copy for it"));
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] status;
    int          commit_positions;
    int          snapshot_positions;
    int          uncovered;
    real         first_fall;
    string       line;

    commit_positions = COMMIT_SPAN * COMMIT_PHASES;
    snapshot_positions = SNAPSHOT_SPAN * SNAPSHOT_PHASES * SNAPSHOT_RELEASES;

    // Both resets low from the start; the fabric one ends at an edge
    @(posedge fab_clk);
    @(posedge fab_clk);
    #(INPUT_DELAY_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    @(posedge fab_clk);
    idle(4);
    wait_status_low(COMMIT_BUSY, "reload after the core reset", status);

    // COMMIT SWEEP
    for (int position = 0; position < commit_positions; position++)
      commit_trial(position);

    // SNAPSHOT SWEEP
    strays_on = 1'b1;
    idle(2);
    write(SNAPSHOT, 32'h1);
    wait_status_low(SNAPSHOT_BUSY, "first snapshot", status);
    if (!copy_seen[snap_rises] || last_copy == '0)
      fail(BENCH_ERROR, $sformatf("ERROR first snapshot: PROTOCOL_ERRORS copied as %h", last_copy));
    for (int position = 0; position < snapshot_positions; position++)
      snapshot_trial(position);
    strays_on = 1'b0;

    // COVERAGE
    uncovered = 0;
    for (int part = 0; part < COMMIT_PARTS; part++) begin
      $display("SWEEP commit %s falls %0d applied %0d lost %0d", commit_part_name(part), commit_hits[part],
               commit_cut_applied[part], commit_lost[part]);
      if (commit_hits[part] < MIN_HITS) begin
        uncovered++;
        $display("NOTHING CHECKED the reset fell %0d times in the commit part %s, fewer than %0d",
                 commit_hits[part], commit_part_name(part), MIN_HITS);
      end
    end
    // The reset falls a whole number of fab_clk periods plus this after snap_req
    // rises, so it can fall before the first core_clk edge only if this is shorter.
    first_fall = FAB_PERIOD_NS;
    for (int index = 0; index < SNAPSHOT_RELEASES; index++)
      if (offset_for(release_delay(index)) * FAB_PERIOD_NS + release_delay(index) - reset_ns < first_fall)
        first_fall = offset_for(release_delay(index)) * FAB_PERIOD_NS + release_delay(index) - reset_ns;
    for (int part = 0; part < SNAPSHOT_PARTS; part++) begin
      $display("SWEEP snapshot %s falls %0d copied_after %0d failed %0d", snapshot_part_name(part),
               snapshot_hits[part], snapshot_cut_copied[part], snapshot_failed[part]);
      if (part == SNAPSHOT_UNSAMPLED && first_fall >= CORE_PERIOD_NS)
        $display("SWEEP snapshot %s out of reach: the reset falls %0.3f ns after the rise of snap_req or later",
                 snapshot_part_name(part), first_fall);
      else if (snapshot_hits[part] < MIN_HITS) begin
        uncovered++;
        $display("NOTHING CHECKED the reset fell %0d times in the snapshot part %s, fewer than %0d",
                 snapshot_hits[part], snapshot_part_name(part), MIN_HITS);
      end
    end
    $display("SWEEP acknowledges after the fall: %0d ack, %0d snap_ack; copies after the fall %0d",
             late_acknowledges, late_snapshot_acknowledges, late_copies);
    for (int read = 0; read < RUN_READS; read++)
      $display("SWEEP read in cycle %0d after the reset: %0d zero, %0d new snapshot, %0d other", read + 2,
               read_outcome[read][0], read_outcome[read][1], read_outcome[read][2]);

    line = $sformatf("CHECKED %0d commit positions, %0d snapshot positions, reset %0.3f ns,", commit_positions,
                     snapshot_positions, reset_ns);
    $display("%s first offset %0d cycles, %0d fab cycles", line, first_offset, fab_cycle);
    line = $sformatf("TALLY commits %0d applied %0d ignored %0d lost %0d unanswered_commit %0d", commit_trials,
                     applied, ignored, failures[LOST_COMMIT], failures[UNANSWERED_COMMIT]);
    line = {line, $sformatf(" snapshots %0d reads %0d loads %0d changes %0d", snapshot_trials, reads_checked, loads,
                            changes)};
    line = {line, $sformatf(" unanswered_snapshot %0d stale %0d late %0d wrong %0d", failures[UNANSWERED_SNAPSHOT],
                            failures[STALE_READ], failures[LATE_LOAD], failures[WRONG_READ])};
    $display("%s errors %0d uncovered %0d", line, failures[BENCH_ERROR], uncovered);
    $finish;
  end

endmodule
