// Register bus on clk_reg
//
// One access at a time: the request is taken into a command register, served, and acknowledged for one cycle.
// Coefficients and gain are written into a shadow set that a commit hands to clk_px, and a tone-table access
// goes to the table's port A only while clk_px has acknowledged that lane's disable.

module imgfilt_regs #(
  parameter int LANES = 4,
  parameter int TAPS  = 25
) (
  input  logic                   clk,
  input  logic                   arst_n,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [10:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_err,
  output logic [31:0]            reg_rdata,

  output logic [TAPS-1:0][8:0]   shadow_coef,
  output logic [15:0]            shadow_gain,
  output logic                   commit_request,
  input  logic                   commit_ack,
  output logic                   reset_check,
  input  logic                   requests_idle,
  output logic [LANES-1:0]       disable_request,
  input  logic [LANES-1:0]       disable_ack,
  input  logic [LANES-1:0]       lane_active,

  output logic [LANES-1:0]       table_men,
  output logic [LANES-1:0]       table_wen,
  output logic [7:0]             table_address,
  output logic [15:0]            table_din,
  input  logic [LANES-1:0][15:0] table_dout
);
  localparam logic [10:0] CTRL        = 11'h000;
  localparam logic [10:0] STATUS      = 11'h001;
  localparam logic [10:0] LANE_ENABLE = 11'h002;
  localparam logic [10:0] GAIN        = 11'h003;
  localparam logic [10:0] COEF        = 11'h010;

  logic rst_n;
  imgfilt_reset_sync u_reset (.clk, .arst_n, .rst_n);

  // handshakes from clk_px
  // The acknowledges read as held until their synchronizers have filled after a reset. That alone cannot show
  // an acknowledge still to come, so the check below keeps every request low until clk_px has answered.
  logic             commit_seen, idle_seen;
  logic [LANES-1:0] disable_seen, active_seen;

  imgfilt_sync_bit #(.RESET_VALUE(1'b1)) u_commit_sync (.clk, .rst_n, .d(commit_ack), .q(commit_seen));
  imgfilt_sync_bit u_idle_sync (.clk, .rst_n, .d(requests_idle), .q(idle_seen));
  for (genvar l = 0; l < LANES; l++) begin : g_sync
    imgfilt_sync_bit #(.RESET_VALUE(1'b1)) u_disable_sync (.clk, .rst_n, .d(disable_ack[l]), .q(disable_seen[l]));
    imgfilt_sync_bit u_active_sync (.clk, .rst_n, .d(lane_active[l]), .q(active_seen[l]));
  end

  logic             pending, checking;
  logic [LANES-1:0] lane_enable, table_ready;

  // check after a reset
  // A low acknowledge does not show that the clk_px side has seen the request fall. A request cut short by
  // the reset may still be on its way and be acknowledged late, and a frame can take the set up to two clk_px
  // edges after the fall, its lanes copying it one edge later. So no request rises, the commit reads as
  // pending and the shadow set stays closed, until a check handshake has gone round.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)         reset_check <= 1'b1;
    else if (idle_seen) reset_check <= 1'b0;

  assign checking    = reset_check || idle_seen;
  assign pending     = commit_request || commit_seen || checking;
  assign table_ready = disable_request & disable_seen & ~lane_enable;

  // command
  typedef enum logic [2:0] {IDLE, DECODE, TABLE, TABLE_DATA, ACK} state_t;
  state_t      state;
  logic        command_write;
  logic [10:0] command_address;
  logic [31:0] command_data;
  logic [2:0]  command_table;
  logic        table_access, table_ok;

  always_ff @(posedge clk)
    if (state == IDLE && reg_req) begin
      command_write   <= reg_write;
      command_address <= reg_addr;
      command_data    <= reg_wdata;
    end

  assign command_table = command_address[10:8] - 3'd1;
  assign table_access  = command_address[10:8] != 3'd0 && 32'(command_table) < LANES;
  assign table_ok      = table_access && table_ready[command_table];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= IDLE;
      reg_ack         <= 1'b0;
      reg_err         <= 1'b0;
      reg_rdata       <= '0;
      table_men       <= '0;
      table_wen       <= '0;
      commit_request  <= 1'b0;
      lane_enable     <= '1;
      disable_request <= '0;
    end else begin
      reg_ack   <= 1'b0;
      table_men <= '0;
      table_wen <= '0;

      // four-phase handshakes: a request falls once acknowledged and rises again only after the
      // acknowledge has fallen
      if (commit_seen) commit_request <= 1'b0;
      for (int l = 0; l < LANES; l++)
        if (lane_enable[l])                    disable_request[l] <= 1'b0;
        else if (!disable_seen[l] && !checking) disable_request[l] <= 1'b1;

      case (state)
        IDLE:
          if (reg_req) state <= DECODE;

        DECODE: begin
          reg_rdata <= '0;
          reg_err   <= 1'b0;
          if (table_access) begin
            if (table_ok) begin
              table_men[command_table] <= 1'b1;
              table_wen[command_table] <= command_write;
              state <= TABLE;
            end else begin
              reg_err <= 1'b1;
              reg_ack <= 1'b1;
              state   <= ACK;
            end
          end else begin
            if (command_write) begin
              if (command_address == CTRL && command_data[0] && !pending)
                commit_request <= 1'b1;
              if (command_address == LANE_ENABLE)
                lane_enable <= command_data[LANES-1:0];
              if ((command_address == GAIN || (command_address >= COEF && command_address < COEF + TAPS))
                  && pending)
                reg_err <= 1'b1;
            end else begin
              case (command_address)
                CTRL:        reg_rdata <= 32'(pending);
                STATUS:      reg_rdata <= 32'(pending) | 32'(table_ready) << 4 | 32'(active_seen) << 8;
                LANE_ENABLE: reg_rdata <= 32'(lane_enable);
                GAIN:        reg_rdata <= 32'(shadow_gain);
                default:
                  if (command_address >= COEF && command_address < COEF + TAPS)
                    reg_rdata <= 32'($signed(shadow_coef[command_address - COEF]));
              endcase
            end
            reg_ack <= 1'b1;
            state   <= ACK;
          end
        end

        // port A works on the edge that ends this state; a read's data is taken one edge later
        TABLE:
          if (command_write) begin
            reg_ack <= 1'b1;
            state   <= ACK;
          end else
            state <= TABLE_DATA;

        TABLE_DATA: begin
          reg_rdata <= 32'(table_dout[command_table]);
          reg_ack   <= 1'b1;
          state     <= ACK;
        end

        ACK:
          state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

  // shadow set, kept through a register reset so that a commit in flight hands over whole values
  always_ff @(posedge clk)
    if (state == DECODE && command_write && !table_access && !pending) begin
      if (command_address == GAIN) shadow_gain <= command_data[15:0];
      for (int t = 0; t < TAPS; t++)
        if (command_address == COEF + 11'(t)) shadow_coef[t] <= command_data[8:0];
    end

  assign table_address = command_address[7:0];
  assign table_din     = command_data[15:0];
endmodule
