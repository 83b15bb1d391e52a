`timescale 1ns / 1ps

module msdd_scan_tb;

`ifdef SCAN_TILE
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 16;
`endif

  // TIMING
  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_DELAY_NS = 10.0;
  localparam real SAMPLE_LEAD_NS = 5.0;

  logic              core_clk = 1'b0;
  logic              fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                cycles = 0;
  int                seed = 1;
  bit                running = 1'b0;

  // DUT IN SHIFT MODE
  // Every functional input is held at 0 and both resets inactive.
`ifdef SCAN_TILE
  msdd_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .bc_valid   (1'b0),
    .bc_slot    (2'b0),
    .bc_start   (1'b0),
    .bc_end     (1'b0),
    .bc_i       (8'b0),
    .bc_q       (8'b0),
    .cfg_valid  (1'b0),
    .cfg_addr   (6'b0),
    .cfg_data   (16'b0),
    .tile_id    (3'b0),
    .met_valid  (),
    .met_slot   (),
    .met_value  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  msdd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .ch_valid      (1'b0),
    .ch_ready      (),
    .ch_i          (8'b0),
    .ch_q          (8'b0),
    .ch_start      (1'b0),
    .ch_end        (1'b0),
    .ch_tag        (8'b0),
    .fec_valid     (),
    .fec_ready     (1'b0),
    .fec_header    (),
    .fec_slot      (),
    .fec_data      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hburst    (3'b0),
    .ahb_hprot     (4'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // CLOCKS
  // Both clocks run in phase at the shift period, so a cycle of the
  // trace is the same cycle on every chain.
  initial begin
    wait (running);
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      fab_clk = ~fab_clk;
    end
  end

  // PATTERN AND TRACE
  // A bit driven in cycle c is taken at the edge that ends c, so a chain of
  // N flops shows it at scan_out in cycle c + N.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) begin
      $display("ERROR no +cycles=N given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    running = 1'b1;

    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(INPUT_DELAY_NS);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = 1'($urandom);
      #(PERIOD_NS - INPUT_DELAY_NS - SAMPLE_LEAD_NS);
      $display("SHIFT %0d %h %h", cycle, scan_in, scan_out);
      @(posedge core_clk);
    end

    $display("DONE %0d cycles", cycles);
    $finish;
  end

endmodule
