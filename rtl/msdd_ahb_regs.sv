// AHB-Lite register slave for the configuration, the commit handshake and the counters.
module msdd_ahb_regs
  import msdd_pkg::*;
#(
  localparam int COUNTERS = 5,
  localparam int COUNT_BITS = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  // AHB-LITE SLAVE
  input  logic                                ahb_hsel,
  input  logic [11:0]                         ahb_haddr,
  input  logic [1:0]                          ahb_htrans,
  input  logic                                ahb_hwrite,
  input  logic [31:0]                         ahb_hwdata,
  input  logic                                ahb_hready,
  output logic                                ahb_hreadyout,
  output logic [31:0]                         ahb_hrdata,
  output logic                                ahb_hresp,

  // COMMIT HANDSHAKE
  output logic                                req,
  input  logic                                ack_sync,
  input  logic                                reload_sync,
  output logic [HYPS-1:0][FREQ_BITS-1:0]      committed_freq,
  output logic [HYPS-1:0]                     committed_enable,

  // SNAPSHOT HANDSHAKE
  output logic                                snap_req,
  input  logic                                snap_ack_sync,
  input  logic                                snap_valid_sync,
  input  logic [COUNTERS-1:0][COUNT_BITS-1:0] snapshot        // core_clk, still outside a handshake
);

  localparam logic [9:0] WORD_ENABLE = 10'h040;
  localparam logic [9:0] WORD_COMMIT = 10'h041;
  localparam logic [9:0] WORD_STATUS = 10'h042;
  localparam logic [9:0] WORD_SNAPSHOT = 10'h043;
  localparam logic [9:0] WORD_COUNTERS = 10'h044;

  // Word address of FREQ_t_l for hypothesis h
  function automatic logic [9:0] freq_word(input int h);
    return 10'(4 * (h / LANES) + h % LANES);
  endfunction

  logic                           commit_busy;
  logic                           snapshot_busy;
  logic                           commit_ignored;
  logic [HYPS-1:0][FREQ_BITS-1:0] freq;
  logic [HYPS-1:0]                enable;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // ADDRESS PHASE
  logic                  take;
  logic [9:0]            address_word;
  logic                  count_hit;
  logic [COUNT_BITS-1:0] count_value;
  logic                  snapshot_moving;
  logic                  count_load;

  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_word = ahb_haddr[11:2];

  always_comb begin
    count_hit = 1'b0;
    count_value = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (address_word == WORD_COUNTERS + 10'(k)) begin
        count_hit = 1'b1;
        count_value = snapshot[k];
      end
    end
  end

  // The snapshot registers belong to core_clk and change only after snap_req
  // rises and before snap_ack_sync does, even across a core reset, so a
  // counter is sampled at the end of its address phase only outside that
  // window. Without a snapshot since the last core reset the read returns 0.
  assign snapshot_moving = snap_req && !snap_ack_sync;
  assign count_load = take && !ahb_hwrite && count_hit && !snapshot_moving && snap_valid_sync;

  // DATA PHASE
  logic                  data_write;
  logic                  data_read;
  logic [9:0]            data_addr;
  logic                  count_valid;
  logic [COUNT_BITS-1:0] count_hold;
  logic                  count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_addr <= '0;
      count_valid <= 1'b0;
    end else begin
      data_write <= take && ahb_hwrite;
      data_read <= take && !ahb_hwrite;
      data_addr <= address_word;
      count_valid <= count_load;
    end
  end

  msdd_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_hold <= '0;
    end else begin
      count_hold <= count_value;
    end
  end

  // WRITE DECODE
  logic [HYPS-1:0] freq_write;
  logic            enable_write;
  logic            commit_write;
  logic            clear_write;
  logic            snapshot_write;

  always_comb begin
    for (int h = 0; h < HYPS; h++) begin
      freq_write[h] = data_write && (data_addr == freq_word(h));
    end
  end

  assign enable_write = data_write && (data_addr == WORD_ENABLE);
  assign commit_write = data_write && (data_addr == WORD_COMMIT) && ahb_hwdata[0];
  assign clear_write = data_write && (data_addr == WORD_STATUS) && ahb_hwdata[1];
  assign snapshot_write = data_write && (data_addr == WORD_SNAPSHOT) && ahb_hwdata[0];

  // FREQUENCY AND ENABLE REGISTERS
  for (genvar h = 0; h < HYPS; h++) begin : g_freq
    logic                 freq_clk;
    logic [FREQ_BITS-1:0] value;

    msdd_clock_gate u_gate (
      .clk         (clk),
      .enable      (freq_write[h]),
      .test_enable (test_enable),
      .gated_clk   (freq_clk)
    );

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= ahb_hwdata[FREQ_BITS-1:0];
      end
    end

    assign freq[h] = value;
  end

  logic enable_clk;

  msdd_clock_gate u_gate_enable (
    .clk         (clk),
    .enable      (enable_write),
    .test_enable (test_enable),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
    end else begin
      enable <= ahb_hwdata[HYPS-1:0];
    end
  end

  // COMMIT HANDSHAKE
  logic commit_take;
  logic reload_take;
  logic committed_clk;

  assign commit_busy = req || ack_sync;
  assign commit_take = commit_write && !commit_busy;
  assign reload_take = reload_sync && !commit_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (ack_sync) begin
      req <= 1'b0;
    end else if (commit_take || reload_take) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ignored <= 1'b0;
    end else if (commit_write && commit_busy) begin
      commit_ignored <= 1'b1;
    end else if (clear_write) begin
      commit_ignored <= 1'b0;
    end
  end

  // A reload request raises req without a copy, so the core receives the
  // set of the last commit, or the reset values after a fabric reset.
  msdd_clock_gate u_gate_committed (
    .clk         (clk),
    .enable      (commit_take),
    .test_enable (test_enable),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_freq <= '0;
      committed_enable <= '0;
    end else begin
      committed_freq <= freq;
      committed_enable <= enable;
    end
  end

  // SNAPSHOT HANDSHAKE
  logic snapshot_take;

  assign snapshot_busy = snap_req || snap_ack_sync;
  assign snapshot_take = snapshot_write && !snapshot_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_ack_sync) begin
      snap_req <= 1'b0;
    end else if (snapshot_take) begin
      snap_req <= 1'b1;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int h = 0; h < HYPS; h++) begin
      if (data_addr == freq_word(h)) begin
        read_data = 32'(freq[h]);
      end
    end
    if (data_addr == WORD_ENABLE) begin
      read_data = 32'(enable);
    end
    if (data_addr == WORD_STATUS) begin
      read_data = {29'b0, snapshot_busy, commit_ignored, commit_busy};
    end
    if (count_valid) begin
      read_data = 32'(count_hold);
    end
  end

  assign ahb_hrdata = data_read ? read_data : '0;

endmodule
