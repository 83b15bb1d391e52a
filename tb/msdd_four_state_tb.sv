`timescale 1ns / 1ps

module msdd_four_state_tb;

  // LIMITS
  localparam int MAX_CORE_CYCLES = 65536;
  localparam int MAX_FAB_CYCLES = 32768;
  localparam int MAX_SYMBOLS = 32768;
  localparam int MAX_REPORTS = 20;  // differences from the model's trace shown
  localparam logic [31:0] INFO_MAGIC = 32'h4d534444;

  // TIMING
  localparam real FAB_PERIOD_NS = 20.0;
  localparam real FAB_FIRST_EDGE_NS = 13.333;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam real SAMPLE_LEAD_NS = 0.5;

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
  logic [31:0] info [0:7];
  logic [3:0]  core_table [0:MAX_CORE_CYCLES-1];  // core_rst_n, fec_ready, expected ch_ready, expected fec_valid
  logic [47:0] fab_table [0:MAX_FAB_CYCLES-1];    // fab_rst_n, transfer, write, address, write data
  logic [43:0] symbol_table [0:MAX_SYMBOLS-1];    // gap, start, end, tag, i, q

  string test_name = "short_bursts";
  string prefix = "";
  real   core_period_ns = 0.0;
  bit    loaded = 1'b0;
  int    core_cycles = 0;
  int    fab_cycles = 0;
  int    symbols = 0;
  int    run_cycles = 600;

  // TALLIES
  int unknowns = 0;
  int differences = 0;
  int accepted = 0;
  int beats = 0;
  int reads = 0;
  int fab_checked = 0;
  bit core_done = 1'b0;

  task automatic unknown(input string text);
    unknowns++;
    $display("UNKNOWN %s", text);
  endtask

  task automatic load_case(output string error);
    error = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cycles=%d", run_cycles));
    prefix = {"tests/cases/", test_name};

    info[0] = '0;
    $readmemh({prefix, ".info.hex"}, info);
    if (info[0] !== INFO_MAGIC) begin
      error = {"cannot read ", prefix, ".info.hex"};
      return;
    end
    core_period_ns = real'(info[1]) / 1000.0;
    core_cycles = int'(info[2]);
    fab_cycles = int'(info[3]);
    symbols = int'(info[4]);
    if (core_cycles < 1 || core_cycles > MAX_CORE_CYCLES || fab_cycles < 1 || fab_cycles > MAX_FAB_CYCLES
        || symbols > MAX_SYMBOLS) begin
      error = $sformatf("case %s does not fit the bench's tables", test_name);
      return;
    end
    if (run_cycles < 1 || run_cycles > core_cycles) begin
      error = $sformatf("+cycles=%0d is outside the case's %0d core cycles", run_cycles, core_cycles);
      return;
    end

    $readmemh({prefix, ".core.hex"}, core_table, 0, core_cycles - 1);
    $readmemh({prefix, ".fab.hex"}, fab_table, 0, fab_cycles - 1);
    if (symbols > 0)
      $readmemh({prefix, ".symbols.hex"}, symbol_table, 0, symbols - 1);
  endtask

  // LOAD THE CASE
  initial begin
    string error;

    load_case(error);
    if (error != "") begin
      $display("ERROR %s", error);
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

  // CORE SIDE
  // Both resets are asserted 1 ns into the run, before the first edge of
  // either clock, so every core cycle of the case is checked, in reset too.
  initial begin
    int         symbol_index;
    int         offer_cycle;
    bit         offering;
    logic [3:0] row;

    wait (loaded);
    symbol_index = 0;
    offer_cycle = symbols > 0 ? int'(symbol_table[0][43:28]) : 0;

    #(INPUT_DELAY_NS);
    core_rst_n = 1'b0;

    @(posedge core_clk);
    for (int cycle = 0; cycle < run_cycles; cycle++) begin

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

      // Outputs of core_clk, each under the condition of the check's rules
      `include "four_state_core.svh"

      // The handshakes must follow the model's trace, so that a run whose clocks
      // or clock gates do not work cannot pass as a clean one.
      if (ch_ready !== row[1] || fec_valid !== row[0]) begin
        differences++;
        if (differences <= MAX_REPORTS)
          $display("DIFFERENT core cycle %0d: ch_ready %b fec_valid %b, the model has %b and %b",
                   cycle, ch_ready, fec_valid, row[1], row[0]);
      end

      // Channelizer source
      if (offering && ch_ready === 1'b1) begin
        accepted++;
        symbol_index++;
        if (symbol_index < symbols)
          offer_cycle = cycle + 1 + int'(symbol_table[symbol_index][43:28]);
      end
      if (fec_valid === 1'b1 && fec_ready === 1'b1)
        beats++;

      @(posedge core_clk);
    end

    core_done = 1'b1;
  end

  // FABRIC SIDE
  initial begin
    logic [47:0] row;
    bit          data_read;
    bit          data_write;
    logic [31:0] data_word;

    wait (loaded);
    data_read = 1'b0;
    data_write = 1'b0;
    data_word = '0;

    #(INPUT_DELAY_NS);
    fab_rst_n = 1'b0;

    @(posedge fab_clk);
    for (int cycle = 0; !core_done; cycle++) begin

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

      // Outputs of fab_clk. data_read marks the data phase of a read.
      `include "four_state_fab.svh"
      if (data_read)
        reads++;
      fab_checked++;

      data_write = row[45] && row[44];
      data_read = row[45] && !row[44];
      data_word = row[31:0];

      @(posedge fab_clk);
    end
  end

  // END OF RUN
  initial begin
    wait (core_done);
    $display("CHECKED %0d core cycles, %0d fab cycles, %0d symbols accepted, %0d beats, %0d reads",
             run_cycles, fab_checked, accepted, beats, reads);
    $display("TALLY unknown %0d different %0d", unknowns, differences);
    $finish;
  end

endmodule
