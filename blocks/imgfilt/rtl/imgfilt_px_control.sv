// clk_px side of the coefficient commit and of the lane disable handshakes

module imgfilt_px_control #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             word_valid,
  input  logic             word_sof,
  input  logic             word_eof,

  input  logic             commit_request,
  output logic             commit_ack,
  output logic             take,
  input  logic             reset_check,
  output logic             requests_idle,

  input  logic [LANES-1:0] disable_request,
  output logic [LANES-1:0] disable_ack,
  input  logic [LANES-1:0] lane_drained,
  output logic [LANES-1:0] word_lanes,
  output logic [LANES-1:0] lane_active
);
  // commit: the set is taken with the first word of the next frame
  logic commit_pending;

  imgfilt_sync_bit u_commit_sync (.clk, .rst_n, .d(commit_request), .q(commit_pending));

  assign take = word_sof && commit_pending && !commit_ack;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) commit_ack <= 1'b0;
    else        commit_ack <= commit_pending && (commit_ack || take);

  // answer to the register domain's check after its reset
  // The register domain holds every request low from the check's rise until the answer has fallen.
  // requests_idle rises on an edge at which the synchronizers show the check and low commit and disable
  // requests, so each was also low when sampled on the edge before. No take can follow, a take on the edge
  // before copies the last of its set on this edge, and every disable acknowledge is low by this edge.
  logic             check_seen;
  logic [LANES-1:0] disable_seen;

  imgfilt_sync_bit u_check_sync (.clk, .rst_n, .d(reset_check), .q(check_seen));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) requests_idle <= 1'b0;
    else        requests_idle <= check_seen && (requests_idle || (!commit_pending && !(|disable_seen)));

  // frame state
  logic frame_open, switch_lanes;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                  frame_open <= 1'b0;
    else if (word_eof)           frame_open <= 1'b0;
    else if (word_sof)           frame_open <= 1'b1;

  assign switch_lanes = word_sof || !frame_open;

  // lane disables
  // The synchronized request reads as "disabled" until the clk_px reset has passed it, so a lane whose table
  // the bus may be using never starts reading it on its way out of reset. No acknowledge is raised from that
  // reset value: it would keep an enabled lane inactive for a frame that starts at once, and the bus could
  // take it for the answer to a disable that the lane has not yet seen.
  logic [LANES-1:0] lane_target;
  logic [1:0]       requests_known;

  for (genvar l = 0; l < LANES; l++) begin : g_disable_sync
    imgfilt_sync_bit #(.RESET_VALUE(1'b1)) u_sync (.clk, .rst_n, .d(disable_request[l]), .q(disable_seen[l]));
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) requests_known <= '0;
    else        requests_known <= {requests_known[0], 1'b1};

  assign lane_target = ~disable_seen & ~disable_ack;
  assign word_lanes  = switch_lanes ? lane_target : lane_active;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_active <= '0;
      disable_ack <= '0;
    end else begin
      lane_active <= word_lanes;
      disable_ack <= disable_seen & (disable_ack | ({LANES{requests_known[1]}} & ~lane_active & lane_drained));
    end
endmodule
