`timescale 1ns / 1ps

module msdd_snapshot_crossing_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 8.51;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam real FAB_FIRST_EDGE_NS = 13.333;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam real SAMPLE_LEAD_NS = 0.5;

  // SWEEPS
  localparam int  READ_POSITIONS = 40;        // core reset falls in a run of counter reads
  localparam real READ_STEP_NS = 0.5;
  localparam real READ_START_NS = 0.1;
  localparam int  RESET_CYCLE = 3;            // cycle r, counted from the first read of the run
  localparam int  RUN_READS = 10;
  localparam int  CUT_POSITIONS = 40;         // core reset cuts a snapshot handshake
  localparam real CUT_STEP_NS = 1.0;
  localparam real CUT_START_NS = 20.5;        // after the fab_clk edge at which snap_req rises
  localparam real CUT_HOLD_NS = 2.0;
  localparam int  POLL_LIMIT = 64;
  localparam int  MAX_FAB_CYCLES = 8192;
  localparam int  MAX_REPORTS = 20;

  // REGISTERS
  localparam logic [11:0] STATUS = 12'h108;
  localparam logic [11:0] SNAPSHOT = 12'h10C;
  localparam logic [11:0] FIRST_COUNTER = 12'h110;
  localparam int          COUNTERS = 5;
  localparam logic [31:0] SNAPSHOT_BUSY = 32'h4;
  localparam int          RX_BURSTS = 0;
  localparam int          PROTOCOL_ERRORS = 3;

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
  int loads = 0;
  int late_loads = 0;
  int changes = 0;
  int outside_changes = 0;
  int reads_checked = 0;
  int wrong_reads = 0;
  int errors = 0;
  int reports = 0;

  task automatic report(input string text);
    reports++;
    if (reports <= MAX_REPORTS)
      $display("%s", text);
  endtask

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

  // CROSSING MONITORS
  // count_hold takes a snapshot register at a fab_clk edge when count_load is
  // high before it. No snapshot register may have changed since the edge
  // before, and the snapshot registers may change only while snap_req is high
  // and the synchronized snap_ack is low.
  realtime last_fab_edge = 0.0;
  realtime last_change = -1.0;
  logic    load_seen;

  always @(dut.u_control.u_counters.snapshot) begin
    changes++;
    last_change = $realtime;
    if (dut.u_control.u_ahb_regs.snap_req !== 1'b1 || dut.u_control.u_ahb_regs.snap_ack_sync !== 1'b0) begin
      outside_changes++;
      report($sformatf("OUTSIDE %0.3f ns: snapshot registers changed with snap_req %b and snap_ack_sync %b",
                       $realtime, dut.u_control.u_ahb_regs.snap_req, dut.u_control.u_ahb_regs.snap_ack_sync));
    end
  end

  always @(posedge fab_clk) begin
    load_seen = dut.u_control.u_ahb_regs.count_load;
    if (load_seen === 1'b1) begin
      loads++;
      if (last_change > last_fab_edge) begin
        late_loads++;
        report($sformatf("LATE %0.3f ns: count_hold loaded, a snapshot register changed %0.3f ns before the edge",
                         $realtime, $realtime - last_change));
      end
    end else if (load_seen !== 1'b0 && fab_rst_n === 1'b1) begin
      errors++;
      report($sformatf("ERROR %0.3f ns: count_load is %b", $realtime, load_seen));
    end
    last_fab_edge = $realtime;
  end

  // CHANNELIZER SOURCE
  // Stray symbols each count a protocol error, and one-symbol bursts each a
  // received burst. The source offers them in turn until all are taken.
  int strays_left = 0;
  int singles_left = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(INPUT_DELAY_NS);
      ch_valid = strays_left > 0 || singles_left > 0;
      ch_start = strays_left == 0 && singles_left > 0;
      ch_end = ch_start;
      ch_i = 8'(strays_left * 17 + singles_left * 5);
      ch_q = 8'(strays_left * 3 - singles_left * 11);
      ch_tag = 8'(singles_left);
      #(CORE_PERIOD_NS - INPUT_DELAY_NS - SAMPLE_LEAD_NS);
      if (ch_valid && ch_ready === 1'b1) begin
        if (strays_left > 0)
          strays_left--;
        else
          singles_left--;
      end
    end
  end

  // AHB MASTER
  // One call is one fab_clk cycle: the address phase of a transfer, or none,
  // and the data phase of the transfer before it.
  int          fab_cycle = 0;
  bit          data_write = 1'b0;
  bit          data_read = 1'b0;
  logic [31:0] data_word = '0;
  int          data_cycle = 0;
  logic [31:0] read_data [0:MAX_FAB_CYCLES-1];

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

  task automatic read_counters(output logic [COUNTERS-1:0][31:0] values);
    int first;

    first = fab_cycle;
    for (int k = 0; k < COUNTERS; k++)
      bus(1'b1, 1'b0, FIRST_COUNTER + 12'(4 * k), '0);
    idle(1);
    for (int k = 0; k < COUNTERS; k++)
      values[k] = read_data[first + k];
  endtask

  task automatic wait_snapshot_idle(input string why);
    int polls;
    int issued;
    bit idle_seen;

    polls = 0;
    idle_seen = 1'b0;
    while (!idle_seen && polls < POLL_LIMIT) begin
      issued = fab_cycle;
      bus(1'b1, 1'b0, STATUS, '0);
      bus(1'b0, 1'b0, '0, '0);
      idle_seen = !$isunknown(read_data[issued]) && (read_data[issued] & SNAPSHOT_BUSY) == '0;
      polls++;
    end
    if (!idle_seen) begin
      errors++;
      report($sformatf("ERROR %s: SNAPSHOT_BUSY still high after %0d polls (STATUS %h)", why, polls, read_data[issued]));
    end
  endtask

  task automatic counts(input int strays, input int singles);
    strays_left = strays;
    singles_left = singles;
    while (strays_left > 0 || singles_left > 0)
      idle(1);
  endtask

  task automatic snapshot(output logic [COUNTERS-1:0][31:0] values);
    bus(1'b1, 1'b1, SNAPSHOT, 32'h1);
    wait_snapshot_idle("snapshot");
    read_counters(values);
  endtask

  // The core reset falls delay_ns after the fab_clk edge that begins cycle
  // edges from now, and rises hold_ns later.
  task automatic core_reset_at(input int edges, input real delay_ns, input real hold_ns);
    fork
      begin
        repeat (edges)
          @(posedge fab_clk);
        #(delay_ns);
        core_rst_n = 1'b0;
        #(hold_ns);
        core_rst_n = 1'b1;
      end
    join_none
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [COUNTERS-1:0][31:0] last;
    logic [COUNTERS-1:0][31:0] after;
    int                        first;
    int                        counter;
    int                        counted [$];                   // counters above 0 in the last snapshot
    int                        outcome [0:RUN_READS-1][0:2];  // last snapshot, 0, other
    real                       delay_ns;
    logic [31:0]               expected;
    logic [31:0]               value;

    for (int a = 0; a < RUN_READS; a++)
      for (int k = 0; k < 3; k++)
        outcome[a][k] = 0;

    // Both resets low from the start; the fabric one ends at an edge
    @(posedge fab_clk);
    @(posedge fab_clk);
    #(INPUT_DELAY_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    @(posedge fab_clk);
    idle(60);

    // READ SWEEP
    for (int position = 0; position < READ_POSITIONS; position++) begin
      counts(2 + position % 5, 1 + position % 3);
      snapshot(last);
      if (last[RX_BURSTS] == 0 || last[PROTOCOL_ERRORS] == 0) begin
        errors++;
        report($sformatf("ERROR read sweep %0d: snapshot %h has no counts", position, last));
      end
      counted.delete();
      for (int k = 0; k < COUNTERS; k++)
        if (last[k] != 0)
          counted.push_back(k);

      // Reads of counters above 0 only, so that 0 shows the reset
      delay_ns = READ_START_NS + position * READ_STEP_NS;
      first = fab_cycle;
      core_reset_at(RESET_CYCLE, delay_ns, CORE_PERIOD_NS * (1 + position % 4) - 3.0);
      for (int a = 0; a < RUN_READS; a++)
        bus(1'b1, 1'b0, FIRST_COUNTER + 12'(4 * counted[(a + position) % counted.size()]), '0);
      idle(1);

      // Last snapshot up to r + 1, either it or 0 in r + 2, and 0 from r + 3
      for (int a = 0; a < RUN_READS; a++) begin
        counter = counted[(a + position) % counted.size()];
        expected = a <= RESET_CYCLE + 1 ? last[counter] : '0;
        value = read_data[first + a];
        reads_checked++;
        if (value === last[counter])
          outcome[a][0]++;
        else if (value === '0)
          outcome[a][1]++;
        else
          outcome[a][2]++;
        if (value !== expected && !(a == RESET_CYCLE + 2 && (value === last[counter] || value === '0))) begin
          wrong_reads++;
          report($sformatf("WRONG read sweep %0d, reset %0.1f ns into cycle r: read in r%+0d returned %h, expected %h",
                           position, delay_ns, a - RESET_CYCLE, value, expected));
        end
      end

      idle(8);
      read_counters(after);
      if (after !== '0) begin
        errors++;
        report($sformatf("ERROR read sweep %0d: counters read %h after the core reset, not 0", position, after));
      end
    end

    for (int a = 0; a < RUN_READS; a++)
      $display("SWEEP read in r%+0d: %0d last snapshot, %0d zero, %0d other", a - RESET_CYCLE,
               outcome[a][0], outcome[a][1], outcome[a][2]);

    // HANDSHAKE SWEEP
    // The write's data phase ends at the edge at which snap_req rises, so the
    // delay counts from that edge.
    for (int position = 0; position < CUT_POSITIONS; position++) begin
      counts(1 + position % 4, 1);
      delay_ns = CUT_START_NS + position * CUT_STEP_NS;
      core_reset_at(2, delay_ns, CUT_HOLD_NS);
      bus(1'b1, 1'b1, SNAPSHOT, 32'h1);
      for (int a = 0; a < 8; a++)
        bus(1'b1, 1'b0, FIRST_COUNTER + 12'(4 * (a % COUNTERS)), '0);
      idle(4);
      wait_snapshot_idle("cut handshake");
      read_counters(after);
      if (after !== '0) begin
        errors++;
        report($sformatf("ERROR handshake sweep %0d, reset %0.1f ns after snap_req rises: counters read %h, not 0",
                         position, delay_ns, after));
      end
    end

    $display("CHECKED %0d read sweep positions from %0.1f ns in %0.1f ns steps, %0d handshake sweep positions, %0d fab cycles",
             READ_POSITIONS, READ_START_NS, READ_STEP_NS, CUT_POSITIONS, fab_cycle);
    $display("TALLY loads %0d late %0d changes %0d outside %0d reads %0d wrong %0d errors %0d",
             loads, late_loads, changes, outside_changes, reads_checked, wrong_reads, errors);
    $finish;
  end

endmodule
