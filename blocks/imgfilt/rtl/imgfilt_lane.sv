// One pixel lane: 5x5 multiply and sum, gain, tone table
//
// The window's 25 pixels are multiplied by the coefficients in one stage and summed in ADD_STAGES more (with
// two, SUM_GROUPS partial sums and then their total), on a clock that the lane's gate stops while no word is in
// flight. The sum is scaled by the gain in two units that take turns, each given two cycles, and the rounded
// and saturated result addresses the lane's tone table.

module imgfilt_lane #(
  parameter int KERNEL     = 5,
  parameter int ADD_STAGES = 1,
  parameter int SUM_GROUPS = 5
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               bypass,
  input  logic                               word_valid,
  input  logic [KERNEL-2:0]                  row_mask,
  input  logic                               take,
  input  logic [KERNEL-1:0][KERNEL-1:0][7:0] window,
  input  logic [KERNEL*KERNEL-1:0][8:0]      shadow_coef,
  input  logic [15:0]                        gain,

  input  logic                               table_clk,
  input  logic                               table_men,
  input  logic                               table_wen,
  input  logic [7:0]                         table_address,
  input  logic [15:0]                        table_din,
  output logic [15:0]                        table_dout,

  output logic                               out_valid,
  output logic [15:0]                        out_data,
  output logic                               drained
);
  localparam int TAPS = KERNEL * KERNEL;

  // valid bits of the gated stages, on the free clock: the lane's window copy, the products and the adders
  logic [ADD_STAGES+1:0] valid;
  logic                  take_window;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid       <= '0;
      take_window <= 1'b0;
    end else begin
      valid       <= {valid[ADD_STAGES:0], word_valid};
      take_window <= take;
    end

  // lane clock gate, also open on the edge that takes a coefficient set
  logic gated_clk;

  sg13g2_lgcp_1 u_clock_gate (.CLK(clk), .GATE(word_valid || take_window || |valid[ADD_STAGES:0]), .GCLK(gated_clk));

  // the lane's own copy of its window, masked
  // The shared window registers feed every lane, so each lane takes its 25 pixels into registers of its own
  // first, and the multiply stage's nets stay inside the lane.
  logic [KERNEL-1:0][KERNEL-1:0][7:0] lane_window;

  always_ff @(posedge gated_clk)
    if (word_valid)
      for (int r = 0; r < KERNEL; r++)
        for (int c = 0; c < KERNEL; c++)
          lane_window[r][c] <= (r == KERNEL - 1 || row_mask[r]) ? window[r][c] : 8'd0;

  // coefficient set
  // Each lane keeps its own copy on its gated clock, so that the coefficient nets stay inside the lane; the
  // clock keeps synthesis from merging the copies. A set is taken as the frame's first word leaves the window
  // copy, so that word is the first one multiplied with it.
  localparam logic [TAPS-1:0][8:0] IDENTITY_COEF = (TAPS*9)'(9'd128) << (9 * (TAPS / 2));
  logic [TAPS-1:0][8:0] coef;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)           coef <= IDENTITY_COEF;
    else if (take_window) coef <= shadow_coef;

  // multiply
  logic signed [16:0] product [TAPS];
  logic [7:0]         centre;

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < TAPS; t++)
      product[t] <= $signed({1'b0, lane_window[t / KERNEL][t % KERNEL]}) * $signed(coef[t]);
    centre <= lane_window[KERNEL / 2][KERNEL / 2];
  end

  // adder tree
  logic signed [21:0] sum;
  logic [7:0]         sum_centre;

  if (ADD_STAGES == 1) begin : g_sum1
    always_ff @(posedge gated_clk) begin
      logic signed [21:0] total;
      total = '0;
      for (int t = 0; t < TAPS; t++) total = total + product[t];
      sum        <= total;
      sum_centre <= centre;
    end
  end else begin : g_sum2
    // SUM_GROUPS partial sums of consecutive taps, then their total
    localparam int GROUP = (TAPS + SUM_GROUPS - 1) / SUM_GROUPS;
    logic signed [21:0] partial_sum [SUM_GROUPS];
    logic [7:0]         partial_centre;

    always_ff @(posedge gated_clk) begin
      for (int g = 0; g < SUM_GROUPS; g++) begin
        logic signed [21:0] partial;
        partial = '0;
        for (int t = g * GROUP; t < TAPS && t < (g + 1) * GROUP; t++) partial = partial + product[t];
        partial_sum[g] <= partial;
      end
      partial_centre <= centre;
    end

    always_ff @(posedge gated_clk) begin
      logic signed [21:0] total;
      total = '0;
      for (int g = 0; g < SUM_GROUPS; g++) total = total + partial_sum[g];
      sum        <= total;
      sum_centre <= partial_centre;
    end
  end

  // gain units
  // Unit u launches and captures on the edges where phase is u, so each result has two cycles (the multicycle
  // path of the constraints) and the two units together take a word every cycle.
  logic               phase;
  logic signed [21:0] gain_launch_sum [2];
  logic [15:0]        gain_launch_gain [2];
  logic [1:0]         launch_valid, capture_valid;
  logic [7:0]         gain_result [2];
  logic [7:0]         result [2];

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic signed [38:0] scaled;
    logic signed [22:0] rounded;

    assign scaled  = gain_launch_sum[u] * $signed({1'b0, gain_launch_gain[u]});
    assign rounded = 23'((scaled + 39'sd32768) >>> 16);
    assign result[u] = rounded < 0 ? 8'd0 : rounded > 255 ? 8'd255 : rounded[7:0];

    always_ff @(posedge clk)
      if (phase == u) begin
        gain_launch_sum[u]  <= bypass ? 22'(sum_centre) << 8 : sum;
        gain_launch_gain[u] <= gain;
        gain_result[u] <= result[u];
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase         <= 1'b0;
      launch_valid  <= '0;
      capture_valid <= '0;
    end else begin
      phase <= !phase;
      launch_valid[phase]  <= valid[ADD_STAGES+1];
      capture_valid[phase] <= launch_valid[phase];
    end

  // tone table: port B reads the result that a unit captured on the previous edge
  logic       read_valid;
  logic [7:0] read_address;
  logic [15:0] table_out;

  assign read_address = phase ? gain_result[0] : gain_result[1];

  RM_IHPSG13_2P_256x16_c2_bm_bist u_tone (
    .A_CLK(table_clk), .A_MEN(table_men), .A_WEN(table_wen), .A_REN(table_men && !table_wen),
    .A_ADDR(table_address), .A_DIN(table_din), .A_DLY(1'b1), .A_DOUT(table_dout), .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0), .A_BIST_DIN(16'd0), .A_BIST_BM(16'd0),
    .B_CLK(clk), .B_MEN(phase ? capture_valid[0] : capture_valid[1]), .B_WEN(1'b0),
    .B_REN(phase ? capture_valid[0] : capture_valid[1]), .B_ADDR(read_address),
    .B_DIN(16'd0), .B_DLY(1'b1), .B_DOUT(table_out), .B_BM({16{1'b1}}),
    .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0), .B_BIST_DIN(16'd0), .B_BIST_BM(16'd0)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {out_valid, read_valid} <= '0;
    else        {out_valid, read_valid} <= {read_valid, phase ? capture_valid[0] : capture_valid[1]};

  // The table's data is taken on every edge, with no enable in front of the register: port B reads only for
  // a valid word and keeps its data until the next read.
  always_ff @(posedge clk)
    out_data <= table_out;

  assign drained = !(word_valid || |valid || |launch_valid || |capture_valid || read_valid);
endmodule
