// Control interface with the AHB registers on fab_clk and the commit sequencer and counters on core_clk.
module msdd_control
  import msdd_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n_sync,
  input  logic                           fab_clk,
  input  logic                           fab_rst_n,
  input  logic                           scan_en,

  // AHB-LITE SLAVE
  input  logic                           ahb_hsel,
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic                           ahb_hreadyout,
  output logic [31:0]                    ahb_hrdata,
  output logic                           ahb_hresp,

  // SCAN CONTROL
  input  logic                           scan_idle,
  output logic                           scan_allowed,

  // CONFIGURATION BUS
  output logic                           cfg_valid,
  output logic [CFG_ADDR_BITS-1:0]       cfg_addr,
  output logic [FREQ_BITS-1:0]           cfg_data,

  // ACTIVE CONFIGURATION
  output logic [HYPS-1:0]                active_enable,
  output logic [HYPS-1:0][FREQ_BITS-1:0] active_freq,

  // EVENTS
  input  logic                           count_rx_burst,
  input  logic                           count_tx_burst,
  input  logic                           count_no_winner,
  input  logic                           count_protocol_error,
  input  logic                           count_dropped_burst
);

  localparam int COUNTERS = 5;
  localparam int COUNT_BITS = 16;

  logic                                req;
  logic                                ack;
  logic                                reload;
  logic                                snap_req;
  logic                                snap_ack;
  logic                                snap_valid;
  logic [HYPS-1:0][FREQ_BITS-1:0]      committed_freq;
  logic [HYPS-1:0]                     committed_enable;
  logic [COUNTERS-1:0][COUNT_BITS-1:0] snapshot;

  // FAB_CLK DOMAIN
  logic ack_sync;
  logic reload_sync;
  logic snap_ack_sync;
  logic snap_valid_sync;

  msdd_sync u_sync_ack (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  msdd_sync u_sync_reload (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (reload),
    .q     (reload_sync)
  );

  msdd_sync u_sync_snap_ack (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  msdd_sync u_sync_snap_valid (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (snap_valid),
    .q     (snap_valid_sync)
  );

  msdd_ahb_regs u_ahb_regs (
    .clk              (fab_clk),
    .rst_n            (fab_rst_n),
    .test_enable      (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .req              (req),
    .ack_sync         (ack_sync),
    .reload_sync      (reload_sync),
    .committed_freq   (committed_freq),
    .committed_enable (committed_enable),
    .snap_req         (snap_req),
    .snap_ack_sync    (snap_ack_sync),
    .snap_valid_sync  (snap_valid_sync),
    .snapshot         (snapshot)
  );

  // CORE_CLK DOMAIN
  msdd_cfg_seq u_cfg_seq (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_enable      (scan_en),
    .req              (req),
    .committed_freq   (committed_freq),
    .committed_enable (committed_enable),
    .ack              (ack),
    .reload           (reload),
    .scan_idle        (scan_idle),
    .scan_allowed     (scan_allowed),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .active_enable    (active_enable),
    .active_freq      (active_freq)
  );

  msdd_counters u_counters (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .test_enable          (scan_en),
    .count_rx_burst       (count_rx_burst),
    .count_tx_burst       (count_tx_burst),
    .count_no_winner      (count_no_winner),
    .count_protocol_error (count_protocol_error),
    .count_dropped_burst  (count_dropped_burst),
    .snap_req             (snap_req),
    .snap_ack             (snap_ack),
    .snap_valid           (snap_valid),
    .snapshot             (snapshot)
  );

endmodule
