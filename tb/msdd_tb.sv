`timescale 1ns / 1ps

module msdd_tb;

  // LIMITS
  localparam int MAX_CORE_CYCLES = 65536;
  localparam int MAX_FAB_CYCLES = 32768;
  localparam int MAX_SYMBOLS = 32768;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_READS = 4096;
  localparam int MAX_MISMATCHES = 10;
  localparam logic [31:0] INFO_MAGIC = 32'h4d534444;

  // TIMING
  localparam real FAB_PERIOD_NS = 20.0;
  localparam real FAB_FIRST_EDGE_NS = 13.333;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam real SAMPLE_LEAD_NS = 0.5;  // outputs are sampled this long before the edge that ends a cycle

  // WORKLOAD FIGURE
  localparam int FIRST_HEADER = 9;
  localparam int LAST_HEADER = 25;
  localparam int MAX_CYCLES_PER_BURST = 1280;

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fab_clk = 1'b0;
  logic        fab_rst_n = 1'b1;
  logic        ch_valid = 1'b0;
  logic        ch_ready;
  logic [7:0]  ch_i = '0;
  logic [7:0]  ch_q = '0;
  logic        ch_start = 1'b0;
  logic        ch_end = 1'b0;
  logic [7:0]  ch_tag = '0;
  logic        fec_valid;
  logic        fec_ready = 1'b0;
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

  // CASE TABLES
  logic [31:0] info [0:7];                        // magic, core period in ps, then the counts below
  logic [3:0]  core_table [0:MAX_CORE_CYCLES-1];  // core_rst_n, fec_ready, expected ch_ready, expected fec_valid
  logic [47:0] fab_table [0:MAX_FAB_CYCLES-1];    // fab_rst_n, transfer, write, address, write data
  logic [43:0] symbol_table [0:MAX_SYMBOLS-1];    // gap, start, end, tag, i, q
  logic [83:0] beat_table [0:MAX_BEATS-1];        // cycle, header, slot, data
  logic [59:0] read_table [0:MAX_READS-1];        // data phase, 0 also taken, checked, read data

  string test_name = "";
  string prefix = "";
  real   core_period_ns = 0.0;
  bit    loaded = 1'b0;
  bit    workload = 1'b0;
  int    core_cycles = 0;
  int    fab_cycles = 0;
  int    symbols = 0;
  int    beats = 0;
  int    reads = 0;
  int    expected_accepted = 0;
  int    mismatches = 0;

  // PROGRESS
  int          accepted = 0;
  int          beat_index = 0;
  int          read_index = 0;
  int          headers = 0;
  int          first_header_cycle = 0;
  int          last_header_cycle = 0;

  // The time step goes on after $finish, so mismatches found later in it are counted but not printed.
  task automatic mismatch(input string text);
    mismatches++;
    if (mismatches <= MAX_MISMATCHES)
      $display("BENCH FAIL %s", text);
    if (mismatches == MAX_MISMATCHES) begin
      $display("BENCH FAIL stopped after %0d mismatches", mismatches);
      $finish;
    end
  endtask

  task automatic load_case(output string error);
    real period_arg;

    error = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      error = "no +test=NAME given";
      return;
    end
    prefix = {"tests/cases/", test_name};
    workload = test_name.len() >= 8 && test_name.substr(0, 7) == "workload";

    info[0] = '0;
    $readmemh({prefix, ".info.hex"}, info);
    if (info[0] !== INFO_MAGIC) begin
      error = {"cannot read ", prefix, ".info.hex"};
      return;
    end
    core_cycles = int'(info[2]);
    fab_cycles = int'(info[3]);
    symbols = int'(info[4]);
    beats = int'(info[5]);
    reads = int'(info[6]);
    expected_accepted = int'(info[7]);
    if (core_cycles < 1 || core_cycles > MAX_CORE_CYCLES || fab_cycles < 1 || fab_cycles > MAX_FAB_CYCLES
        || symbols > MAX_SYMBOLS || beats > MAX_BEATS || reads > MAX_READS) begin
      error = $sformatf("case %s does not fit the bench's tables", test_name);
      return;
    end

    // The expected traces hold only at the clock period that the case was generated for.
    core_period_ns = real'(info[1]) / 1000.0;
    if ($value$plusargs("period_ns=%f", period_arg)) begin
      if (period_arg > core_period_ns + 0.0005 || period_arg < core_period_ns - 0.0005) begin
        error = $sformatf("+period_ns=%f differs from the case's %f ns", period_arg, core_period_ns);
        return;
      end
      core_period_ns = period_arg;
    end

    $readmemh({prefix, ".core.hex"}, core_table, 0, core_cycles - 1);
    $readmemh({prefix, ".fab.hex"}, fab_table, 0, fab_cycles - 1);
    if (symbols > 0)
      $readmemh({prefix, ".symbols.hex"}, symbol_table, 0, symbols - 1);
    if (beats > 0)
      $readmemh({prefix, ".beats.hex"}, beat_table, 0, beats - 1);
    if (reads > 0)
      $readmemh({prefix, ".reads.hex"}, read_table, 0, reads - 1);
  endtask

  // LOAD THE CASE
  initial begin
    string error;

    load_case(error);
    if (error != "") begin
      $display("BENCH FAIL %s", error);
      $finish;
    end else begin
      loaded = 1'b1;
    end
  end

  // CLOCKS
  initial begin
    wait (loaded);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (loaded);
    #(FAB_FIRST_EDGE_NS);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #((core_cycles + 64) * core_period_ns + 1000.0);
    $display("BENCH FAIL watchdog: the run did not end after %0d core cycles", core_cycles);
    $finish;
  end

  // CORE SIDE
  initial begin
    int          symbol_index;
    int          offer_cycle;
    bit          offering;
    bit          hold_beat;
    logic [58:0] held_beat;
    logic [83:0] expected_beat;
    logic [3:0]  row;

    wait (loaded);
    symbol_index = 0;
    offer_cycle = symbols > 0 ? int'(symbol_table[0][43:28]) : 0;
    hold_beat = 1'b0;
    held_beat = '0;

    // Reset asserted before the first edge, with a falling edge so that it acts at once
    #(INPUT_DELAY_NS);
    core_rst_n = 1'b0;

    @(posedge core_clk);
    for (int cycle = 0; cycle < core_cycles; cycle++) begin

      // Inputs of this cycle
      #(INPUT_DELAY_NS);
      row = core_table[cycle];
      core_rst_n = row[3];
      fec_ready = row[2];
      offering = symbol_index < symbols && cycle >= offer_cycle;
      if (offering) begin
        ch_valid = 1'b1;
        ch_start = symbol_table[symbol_index][25];
        ch_end = symbol_table[symbol_index][24];
        ch_tag = symbol_table[symbol_index][23:16];
        ch_i = symbol_table[symbol_index][15:8];
        ch_q = symbol_table[symbol_index][7:0];
      end else begin
        ch_valid = 1'b0;
        ch_start = 1'b0;
        ch_end = 1'b0;
        ch_tag = '0;
        ch_i = '0;
        ch_q = '0;
      end

      #(core_period_ns - INPUT_DELAY_NS - SAMPLE_LEAD_NS);

      // Handshake traces
      if (ch_ready !== row[1])
        mismatch($sformatf("core cycle %0d: ch_ready %b, expected %b", cycle, ch_ready, row[1]));
      if (fec_valid !== row[0])
        mismatch($sformatf("core cycle %0d: fec_valid %b, expected %b", cycle, fec_valid, row[0]));

      // A beat offered and not taken stays as it is, unless a core reset drops it
      if (hold_beat && row[3] && (fec_valid !== 1'b1 || {fec_header, fec_slot, fec_data} !== held_beat))
        mismatch($sformatf("core cycle %0d: beat changed before its transfer: valid %b header %b slot %0d data %h, held header %b slot %0d data %h",
                           cycle, fec_valid, fec_header, fec_slot, fec_data, held_beat[58], held_beat[57:56], held_beat[55:0]));
      hold_beat = fec_valid === 1'b1 && fec_ready !== 1'b1;
      held_beat = {fec_header, fec_slot, fec_data};

      // Channelizer source
      if (offering && ch_ready === 1'b1) begin
        accepted++;
        symbol_index++;
        if (symbol_index < symbols)
          offer_cycle = cycle + 1 + int'(symbol_table[symbol_index][43:28]);
      end

      // FEC transfer
      if (fec_valid === 1'b1 && fec_ready === 1'b1) begin
        if (beat_index >= beats) begin
          mismatch($sformatf("core cycle %0d: beat header %b slot %0d data %h, none expected", cycle, fec_header, fec_slot, fec_data));
        end else begin
          expected_beat = beat_table[beat_index];
          if (int'(expected_beat[83:60]) != cycle || {fec_header, fec_slot, fec_data} !== expected_beat[58:0])
            mismatch($sformatf("core cycle %0d: beat %0d header %b slot %0d data %h, expected in cycle %0d header %b slot %0d data %h",
                               cycle, beat_index, fec_header, fec_slot, fec_data,
                               int'(expected_beat[83:60]), expected_beat[58], expected_beat[57:56], expected_beat[55:0]));
          beat_index++;
        end
        if (fec_header === 1'b1) begin
          headers++;
          if (headers == FIRST_HEADER)
            first_header_cycle = cycle;
          if (headers == LAST_HEADER)
            last_header_cycle = cycle;
        end
      end

      @(posedge core_clk);
    end

    // END OF RUN
    if (beat_index != beats)
      mismatch($sformatf("%0d beats transferred, expected %0d", beat_index, beats));
    if (read_index != reads)
      mismatch($sformatf("%0d AHB reads checked, expected %0d", read_index, reads));
    if (accepted != expected_accepted)
      mismatch($sformatf("%0d symbols accepted, expected %0d", accepted, expected_accepted));

    if (workload) begin
      if (headers < LAST_HEADER) begin
        mismatch($sformatf("only %0d headers transferred, %0d needed for the throughput figure", headers, LAST_HEADER));
      end else begin
        int cycles_per_burst;
        cycles_per_burst = (last_header_cycle - first_header_cycle + (LAST_HEADER - FIRST_HEADER) / 2)
                           / (LAST_HEADER - FIRST_HEADER);
        $display("FIGURE cycles_per_burst %0d", cycles_per_burst);
        if (cycles_per_burst > MAX_CYCLES_PER_BURST)
          mismatch($sformatf("%0d cycles per burst, more than %0d", cycles_per_burst, MAX_CYCLES_PER_BURST));
      end
    end

    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", mismatches);
    $finish;
  end

  // FABRIC SIDE
  initial begin
    logic [47:0] row;
    logic [59:0] expected_read;
    bit          data_write;
    bit          data_read;
    logic [31:0] data_word;

    wait (loaded);
    data_write = 1'b0;
    data_read = 1'b0;
    data_word = '0;

    #(INPUT_DELAY_NS);
    fab_rst_n = 1'b0;

    @(posedge fab_clk);
    for (int cycle = 0; ; cycle++) begin

      // Address phase of this cycle and data phase of the last one
      #(INPUT_DELAY_NS);
      row = cycle < fab_cycles ? fab_table[cycle] : {4'b0100, 44'b0};
      fab_rst_n = row[46];
      ahb_hwdata = data_write ? data_word : '0;
      if (row[45]) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = row[43:32];
        ahb_hwrite = row[44];
        ahb_hsize = 3'b010;
        ahb_hburst = 3'b000;
        ahb_hprot = 4'b0011;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = '0;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b000;
        ahb_hburst = 3'b000;
        ahb_hprot = 4'b0000;
      end

      #(FAB_PERIOD_NS - INPUT_DELAY_NS - SAMPLE_LEAD_NS);

      // The slave never waits and never answers with an error
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        mismatch($sformatf("fab cycle %0d: hreadyout %b hresp %b, expected 1 and 0", cycle, ahb_hreadyout, ahb_hresp));

      // Read data
      if (data_read) begin
        if (read_index >= reads) begin
          mismatch($sformatf("fab cycle %0d: read data %h, no read expected", cycle, ahb_hrdata));
        end else begin
          expected_read = read_table[read_index];
          if (int'(expected_read[59:36]) != cycle)
            mismatch($sformatf("fab cycle %0d: read data phase, expected in fab cycle %0d", cycle, int'(expected_read[59:36])));
          else if (expected_read[32] && ahb_hrdata !== expected_read[31:0] && !(expected_read[33] && ahb_hrdata === '0))
            mismatch($sformatf("fab cycle %0d: read data %h, expected %h%s", cycle, ahb_hrdata, expected_read[31:0],
                               expected_read[33] ? " or 0" : ""));
          read_index++;
        end
      end

      data_write = row[45] && row[44];
      data_read = row[45] && !row[44];
      data_word = row[31:0];

      @(posedge fab_clk);
    end
  end

endmodule
