// Streaming 5x5 image filter
//
// LANES adjacent 8-bit pixels arrive each clk_px cycle. The last four lines sit in a two-port SRAM line store,
// and each lane multiplies its 5x5 window by the coefficient set, sums the products, scales the sum by the
// gain and maps the 8-bit result through its own tone table. Coefficients, gain, lane enables and the tone
// tables are reached over a register bus on clk_reg; a coefficient set is taken at a frame start.

module imgfilt #(
`ifdef IMGFILT_REDUCED
  parameter int LANES      = 1,
`else
  parameter int LANES      = 4,
`endif
  parameter int KERNEL     = 5,
  parameter int LINE_WORDS = 256,
  parameter int ADD_STAGES = 2,
  parameter int SUM_GROUPS = 3
) (
  input  logic                  clk_px,
  input  logic                  clk_reg,
  input  logic                  rst_px_n,
  input  logic                  rst_reg_n,
  input  logic                  bypass,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  in_sof,
  input  logic                  in_sol,
  input  logic                  in_eof,
  input  logic [LANES*8-1:0]    in_data,

  output logic                  out_valid,
  output logic                  out_sof,
  output logic                  out_sol,
  output logic                  out_eof,
  output logic [LANES*16-1:0]   out_data,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [10:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic                  reg_err,
  output logic [31:0]           reg_rdata
);
  localparam int ROWS   = KERNEL - 1;
  localparam int TAPS   = KERNEL * KERNEL;
  localparam int SPAN   = ROWS + LANES;

  initial begin
    assert (KERNEL == 5) else $fatal(1, "imgfilt: the line store holds exactly four lines");
    assert (LINE_WORDS >= 4 && LINE_WORDS <= 256) else $fatal(1, "imgfilt: LINE_WORDS must lie in 4..256");
  end

  logic px_rst_n;
  imgfilt_reset_sync u_px_reset (.clk(clk_px), .arst_n(rst_px_n), .rst_n(px_rst_n));

  // coefficient set, lane control and tone-table port A from the register domain
  logic [TAPS-1:0][8:0]   shadow_coef;
  logic [15:0]            shadow_gain;
  logic                   commit_request, commit_ack, reset_check, requests_idle;
  logic [LANES-1:0]       disable_request, disable_ack, lane_active;
  logic [LANES-1:0]       table_men, table_wen;
  logic [7:0]             table_address;
  logic [15:0]            table_din;
  logic [LANES-1:0][15:0] table_dout;

  imgfilt_regs #(.LANES(LANES), .TAPS(TAPS)) u_regs (
    .clk(clk_reg), .arst_n(rst_reg_n),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .shadow_coef, .shadow_gain, .commit_request, .commit_ack, .reset_check, .requests_idle,
    .disable_request, .disable_ack, .lane_active,
    .table_men, .table_wen, .table_address, .table_din, .table_dout
  );

  // input stage
  logic             s0_valid, s0_sof, s0_sol, s0_eof;
  logic [LANES-1:0][7:0] s0_data;

  assign in_ready = px_rst_n;

  always_ff @(posedge clk_px or negedge px_rst_n)
    if (!px_rst_n) {s0_valid, s0_sof, s0_sol, s0_eof} <= '0;
    else begin
      s0_valid <= in_valid;
      s0_sof   <= in_valid && in_sof;
      s0_sol   <= in_valid && (in_sol || in_sof);
      s0_eof   <= in_valid && in_eof;
    end

  always_ff @(posedge clk_px)
    if (in_valid) s0_data <= in_data;

  // line store read, one word per accepted pixel word
  // The read address is registered with the word, so that the macro's address pins hang on flops of their own.
  logic [7:0] column, read_address;
  logic       s1_valid, s1_sof, s1_sol, s1_eof;
  logic [LANES-1:0][7:0]  s1_data;
  logic [LANES-1:0][31:0] store_rows;
  logic [7:0]             s1_column;

  always_ff @(posedge clk_px or negedge px_rst_n)
    if (!px_rst_n) begin
      column <= '0;
      {s1_valid, s1_sof, s1_sol, s1_eof} <= '0;
    end else begin
      if (in_valid) column <= ((in_sol || in_sof) ? 8'd0 : column) + 8'd1;
      {s1_valid, s1_sof, s1_sol, s1_eof} <= {s0_valid, s0_sof, s0_sol, s0_eof};
    end

  always_ff @(posedge clk_px)
    if (in_valid) read_address <= (in_sol || in_sof) ? 8'd0 : column;

  always_ff @(posedge clk_px)
    if (s0_valid) begin
      s1_data   <= s0_data;
      s1_column <= read_address;
    end

  // frame state, commit and lane switching
  // A frame is open from its first word to its last. Lane enables change only at a frame start or while no
  // frame is open, so that every word of a frame sees the same lanes; word_lanes are those of the word in S1.
  logic             take;
  logic [LANES-1:0] word_lanes, lane_drained;

  imgfilt_px_control #(.LANES(LANES)) u_px_control (
    .clk(clk_px), .rst_n(px_rst_n),
    .word_valid(s1_valid), .word_sof(s1_valid && s1_sof), .word_eof(s1_valid && s1_eof),
    .commit_request, .commit_ack, .take, .reset_check, .requests_idle,
    .disable_request, .disable_ack, .lane_drained, .word_lanes, .lane_active
  );

  // gain
  // A coefficient set is taken as the first word of a frame enters the window, into each lane's own copy (see
  // imgfilt_lane); the gain follows when that word reaches the gain units.
  localparam logic [15:0] IDENTITY_GAIN = 16'd512;
  logic [15:0]            gain_next, gain;

  always_ff @(posedge clk_px or negedge px_rst_n)
    if (!px_rst_n)  gain_next <= IDENTITY_GAIN;
    else if (take) gain_next <= shadow_gain;

  // window: the new word beside the four stored rows, and the columns of the previous word
  // span[r] holds ROWS history columns then the LANES new ones; row 0 is the oldest line
  logic [KERNEL-1:0][ROWS-1:0][7:0]  history;
  logic [KERNEL-1:0][LANES-1:0][7:0] current;
  logic                              s2_valid, s2_sof, s2_sol, s2_eof, s2_take;
  logic [LANES-1:0]                  s2_lane;
  logic [7:0]                        s2_column;

  always_ff @(posedge clk_px or negedge px_rst_n)
    if (!px_rst_n) begin
      {s2_valid, s2_sof, s2_sol, s2_eof, s2_take} <= '0;
      s2_lane  <= '0;
    end else begin
      {s2_valid, s2_sof, s2_sol, s2_eof, s2_take} <= {s1_valid, s1_sof, s1_sol, s1_eof, take};
      s2_lane <= {LANES{s1_valid}} & word_lanes;
    end

  // rows above the frame's first line
  // One mask serves every lane and follows every word on the free clock, since a lane can become active
  // among the words after a pixel reset and must then mask only the rows above their line 0. A line start
  // shifts in a row only once a word has been seen since the reset, so the first word is line 0 even when
  // it carries in_sol alone.
  logic [ROWS-1:0] s2_rows;
  logic            started;

  always_ff @(posedge clk_px or negedge px_rst_n)
    if (!px_rst_n) begin
      s2_rows <= '0;
      started <= 1'b0;
    end else if (s1_valid) begin
      s2_rows <= s1_sof ? '0 : s1_sol ? {started, s2_rows[ROWS-1:1]} : s2_rows;
      started <= 1'b1;
    end

  logic [KERNEL-1:0][SPAN-1:0][7:0] span;

  always_comb
    for (int r = 0; r < KERNEL; r++) begin
      for (int c = 0; c < ROWS; c++) span[r][c] = history[r][c];
      for (int l = 0; l < LANES; l++) span[r][ROWS + l] = current[r][l];
    end

  always_ff @(posedge clk_px)
    if (s1_valid) begin
      s2_column <= s1_column;
      for (int r = 0; r < KERNEL; r++)
        for (int c = 0; c < ROWS; c++)
          history[r][c] <= s1_sol ? 8'd0 : span[r][LANES + c];
    end

  // The stored rows are taken on every edge, straight from the macro's outputs: port B reads only for a valid
  // word, and the macro keeps its read data until the next read.
  always_ff @(posedge clk_px)
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < ROWS; r++) current[r][l] <= store_rows[l][8*r +: 8];
      current[ROWS][l] <= s1_data[l];
    end

  // line store write-back: the three newer rows move down and the new pixel goes on top
  // The write port has registers of its own, so that the macro's hold time is met on nets that feed nothing else.
  logic                   write_valid;
  logic [7:0]             write_address;
  logic [LANES-1:0][31:0] write_rows;

  always_ff @(posedge clk_px or negedge px_rst_n)
    if (!px_rst_n) write_valid <= 1'b0;
    else           write_valid <= s2_valid;

  always_ff @(posedge clk_px)
    if (s2_valid) begin
      write_address <= s2_column;
      for (int l = 0; l < LANES; l++)
        for (int r = 0; r < ROWS; r++) write_rows[l][8*r +: 8] <= current[r + 1][l];
    end

  imgfilt_linestore #(.LANES(LANES)) u_linestore (
    .clk(clk_px),
    .read(s0_valid), .read_address, .rows(store_rows),
    .write(write_valid), .write_address, .write_rows
  );

  // lanes
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][15:0] lane_out;
  logic                   out_stage_valid, out_stage_sof, out_stage_sol, out_stage_eof;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [KERNEL-1:0][KERNEL-1:0][7:0] window;

    always_comb
      for (int r = 0; r < KERNEL; r++)
        for (int c = 0; c < KERNEL; c++)
          window[r][c] = span[r][l + c];

    imgfilt_lane #(.KERNEL(KERNEL), .ADD_STAGES(ADD_STAGES), .SUM_GROUPS(SUM_GROUPS)) u_lane (
      .clk(clk_px), .rst_n(px_rst_n), .bypass,
      .word_valid(s2_lane[l]), .row_mask(s2_rows), .take, .window, .shadow_coef, .gain,
      .table_men(table_men[l]), .table_wen(table_wen[l]), .table_address, .table_din,
      .table_dout(table_dout[l]), .table_clk(clk_reg),
      .out_valid(lane_out_valid[l]), .out_data(lane_out[l]), .drained(lane_drained[l])
    );
  end

  // frame flags travel beside the lanes, which all have the same latency
  localparam int FLAG_DEPTH = ADD_STAGES + 7;
  logic [FLAG_DEPTH-1:0][4:0] flags;

  always_ff @(posedge clk_px or negedge px_rst_n)
    if (!px_rst_n) flags <= '0;
    else           flags <= {flags[FLAG_DEPTH-2:0], {s2_valid, s2_sof, s2_sol, s2_eof, s2_take}};

  // the gain changes as the frame's first word enters the last adder stage
  always_ff @(posedge clk_px or negedge px_rst_n)
    if (!px_rst_n)                     gain <= IDENTITY_GAIN;
    else if (flags[ADD_STAGES][0])     gain <= gain_next;

  assign {out_valid, out_sof, out_sol, out_eof} = flags[FLAG_DEPTH-1][4:1];

  always_comb
    for (int l = 0; l < LANES; l++) out_data[16*l +: 16] = lane_out_valid[l] ? lane_out[l] : 16'd0;
endmodule
