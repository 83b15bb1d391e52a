// Event counters of the core and their snapshot for the AHB side.
module msdd_counters
#(
  localparam int COUNTERS = 5,
  localparam int COUNT_BITS = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  // EVENTS
  input  logic                                count_rx_burst,
  input  logic                                count_tx_burst,
  input  logic                                count_no_winner,
  input  logic                                count_protocol_error,
  input  logic                                count_dropped_burst,

  // SNAPSHOT HANDSHAKE
  input  logic                                snap_req,        // fab_clk
  output logic                                snap_ack,
  output logic                                snap_valid,
  output logic [COUNTERS-1:0][COUNT_BITS-1:0] snapshot
);

  logic [COUNTERS-1:0]                 event_pulse;
  logic [COUNTERS-1:0][COUNT_BITS-1:0] count;

  assign event_pulse = {count_dropped_burst, count_protocol_error, count_no_winner, count_tx_burst, count_rx_burst};

  // COUNTERS
  for (genvar k = 0; k < COUNTERS; k++) begin : g_count
    logic                  count_clk;
    logic [COUNT_BITS-1:0] value;

    msdd_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[k]),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[k] = value;
  end

  // SNAPSHOT REQUEST
  logic       snap_req_sync;
  logic [1:0] settle;          // synchronizer filled since reset
  logic       snap_req_known;
  logic       snap_req_seen;
  logic       snap_rise;

  msdd_sync u_sync_snap_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign snap_req_known = settle[1];

  // A request that is already high when the core leaves reset is answered
  // without a copy. The fab_clk side may have seen the acknowledge from before
  // the reset and be sampling the snapshot registers again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_req_seen <= 1'b1;
    end else if (snap_req_known) begin
      snap_req_seen <= snap_req_sync;
    end
  end

  assign snap_rise = snap_req_sync && !snap_req_seen;

  // SNAPSHOT REGISTERS
  // The snapshot registers have no reset, so that they change only inside a
  // handshake. A core reset clears snap_valid instead, and the fab_clk side
  // reads 0 once it has synchronized that.
  logic snapshot_clk;

  msdd_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snap_rise),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else if (snap_rise) begin
      snap_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync;
    end
  end

endmodule
