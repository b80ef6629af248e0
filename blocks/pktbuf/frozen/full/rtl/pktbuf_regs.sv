// Register bus slave
//
// Configuration registers live here and are copied continuously to the core
// and egress domains over four-phase handshakes. The registers themselves form
// the held bus, so a write waits until neither copy request is raised. Counter
// reads are forwarded to the domain that owns the counter and answered from its
// held data register, or with zero while that domain is in reset. The
// acknowledge synchronizers reset high, so after a reset of this domain no
// handshake starts until its target has shown a low acknowledge.

module pktbuf_regs #(
  parameter int NUM_PORTS   = 4,
  parameter int NUM_CLASSES  = 8,
  parameter int QUANTUM_BITS = 6,
  parameter int STAT_WIDTH   = 16,
  localparam int QUEUES       = NUM_PORTS * NUM_CLASSES,
  localparam int CORE_WIDTH   = NUM_PORTS + QUEUES * (QUANTUM_BITS + 1),
  localparam int EGRESS_WIDTH = NUM_PORTS * 9,
  localparam int CORE_INDEX   = $clog2(QUEUES * 4),
  localparam int EGRESS_INDEX = $clog2(NUM_PORTS * 4)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [9:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  input  logic                    core_alive,
  input  logic                    egress_alive,

  output logic                    core_config_request,
  output logic [CORE_WIDTH-1:0]   core_config_bus,
  input  logic                    core_config_ack,
  output logic                    egress_config_request,
  output logic [EGRESS_WIDTH-1:0] egress_config_bus,
  input  logic                    egress_config_ack,

  output logic                    core_read_request,
  output logic [CORE_INDEX-1:0]   core_read_index,
  input  logic                    core_read_ack,
  input  logic [STAT_WIDTH-1:0]   core_read_data,
  output logic                    egress_read_request,
  output logic [EGRESS_INDEX-1:0] egress_read_index,
  input  logic                    egress_read_ack,
  input  logic [STAT_WIDTH-1:0]   egress_read_data
);
  localparam logic [QUANTUM_BITS:0] QUEUE_DEFAULT = (QUANTUM_BITS + 1)'(32);
  localparam logic [9:0] PORT_DEFAULT  = 10'h201;

  // registers: port {rate, shaper enable, enable}, queue {strict, quantum}
  logic [NUM_PORTS-1:0][9:0] port_config;
  logic [QUEUES-1:0][QUANTUM_BITS:0] queue_config;

  // address decode
  logic [2:0]  port_field, class_field;
  logic [1:0]  kind_field;
  logic        port_hit, queue_hit, core_stat_hit, egress_stat_hit, status_hit;
  logic [31:0] local_data;
  int          port_number, queue_number;

  assign port_field  = reg_addr[9:8] == 2'd0 ? reg_addr[5:3] : reg_addr[7:5];
  assign class_field = reg_addr[9:8] == 2'd0 ? reg_addr[2:0] : reg_addr[4:2];
  assign kind_field  = reg_addr[1:0];

  assign port_hit        = reg_addr[9:6] == 4'h0 && int'(reg_addr[5:0]) < NUM_PORTS;
  assign queue_hit       = reg_addr[9:6] == 4'h1 && int'(port_field) < NUM_PORTS && int'(class_field) < NUM_CLASSES;
  assign core_stat_hit   = reg_addr[9:8] == 2'd1 && int'(port_field) < NUM_PORTS && int'(class_field) < NUM_CLASSES
                           && kind_field != 2'd3;
  assign egress_stat_hit = reg_addr[9:8] == 2'd2 && int'(reg_addr[7:2]) < NUM_PORTS && kind_field != 2'd3;
  assign status_hit      = reg_addr == 10'h3F0;

  assign port_number  = int'(reg_addr[5:0]) & (NUM_PORTS - 1);
  assign queue_number = (int'(port_field) & (NUM_PORTS - 1)) * NUM_CLASSES + (int'(class_field) & (NUM_CLASSES - 1));

  assign local_data = port_hit   ? {16'd0, port_config[port_number][9:2], 6'd0, port_config[port_number][1:0]}
                    : queue_hit  ? {23'd0, queue_config[queue_number][QUANTUM_BITS], (8 - QUANTUM_BITS)'(0),
                                    queue_config[queue_number][QUANTUM_BITS-1:0]}
                    : status_hit ? {30'd0, egress_alive, core_alive}
                    : 32'd0;

  // request handshakes
  logic core_config_done, egress_config_done, core_read_done, egress_read_done;

  pktbuf_sync_bit #(.RESET(1'b1)) u_core_config_ack   (.clk(clk), .rst_n(rst_n), .d(core_config_ack),   .q(core_config_done));
  pktbuf_sync_bit #(.RESET(1'b1)) u_egress_config_ack (.clk(clk), .rst_n(rst_n), .d(egress_config_ack), .q(egress_config_done));
  pktbuf_sync_bit #(.RESET(1'b1)) u_core_read_ack     (.clk(clk), .rst_n(rst_n), .d(core_read_ack),     .q(core_read_done));
  pktbuf_sync_bit #(.RESET(1'b1)) u_egress_read_ack   (.clk(clk), .rst_n(rst_n), .d(egress_read_ack),   .q(egress_read_done));

  typedef enum logic [1:0] {IDLE, WAIT_CORE, WAIT_EGRESS} state_t;
  state_t state;

  logic config_write, config_free;
  assign config_write = state == IDLE && reg_req && !reg_ack && reg_write && (port_hit || queue_hit);
  assign config_free  = !core_config_request && !egress_config_request;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state               <= IDLE;
      reg_ack             <= 1'b0;
      reg_rdata           <= '0;
      core_read_request   <= 1'b0;
      core_read_index     <= '0;
      egress_read_request <= 1'b0;
      egress_read_index   <= '0;
      for (int p = 0; p < NUM_PORTS; p++) port_config[p] <= PORT_DEFAULT;
      for (int q = 0; q < QUEUES; q++) queue_config[q] <= QUEUE_DEFAULT;
    end else begin
      reg_ack <= 1'b0;

      case (state)
        IDLE:
          if (reg_req && !reg_ack) begin
            if (config_write) begin
              if (config_free) begin
                if (port_hit)  port_config[port_number]   <= {reg_wdata[15:8], reg_wdata[1:0]};
                if (queue_hit) queue_config[queue_number] <= {reg_wdata[8], reg_wdata[QUANTUM_BITS-1:0]};
                reg_ack <= 1'b1;
              end
            end else if (reg_write) begin
              reg_ack <= 1'b1;
            end else if (core_stat_hit && core_alive) begin
              // the previous read's acknowledge must have fallen first
              if (!core_read_done) begin
                core_read_request <= 1'b1;
                core_read_index   <= CORE_INDEX'(queue_number * 4 + int'(kind_field));
                state             <= WAIT_CORE;
              end
            end else if (egress_stat_hit && egress_alive) begin
              if (!egress_read_done) begin
                egress_read_request <= 1'b1;
                egress_read_index   <= EGRESS_INDEX'((int'(reg_addr[7:2]) & (NUM_PORTS - 1)) * 4 + int'(kind_field));
                state               <= WAIT_EGRESS;
              end
            end else begin
              reg_rdata <= local_data;
              reg_ack   <= 1'b1;
            end
          end

        WAIT_CORE:
          if (core_read_done || !core_alive) begin
            reg_rdata         <= core_read_done ? 32'(core_read_data) : 32'd0;
            reg_ack           <= 1'b1;
            core_read_request <= 1'b0;
            state             <= IDLE;
          end

        WAIT_EGRESS:
          if (egress_read_done || !egress_alive) begin
            reg_rdata           <= egress_read_done ? 32'(egress_read_data) : 32'd0;
            reg_ack             <= 1'b1;
            egress_read_request <= 1'b0;
            state               <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  // configuration copies, repeated continuously
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      core_config_bus[p]                       = port_config[p][0];
      egress_config_bus[p*8 +: 8]              = port_config[p][9:2];
      egress_config_bus[NUM_PORTS*8 + p]       = port_config[p][1];
    end
    for (int q = 0; q < QUEUES; q++) begin
      core_config_bus[NUM_PORTS + q*QUANTUM_BITS +: QUANTUM_BITS] = queue_config[q][QUANTUM_BITS-1:0];
      core_config_bus[NUM_PORTS + QUEUES*QUANTUM_BITS + q]       = queue_config[q][QUANTUM_BITS];
    end
  end

  // A copy is abandoned while its domain is in reset, and none starts while a
  // write is waiting, so a write cannot wait for ever.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      core_config_request   <= 1'b0;
      egress_config_request <= 1'b0;
    end else begin
      if (!core_config_request)
        core_config_request <= !core_config_done && core_alive && !config_write;
      else if (core_config_done || !core_alive)
        core_config_request <= 1'b0;

      if (!egress_config_request)
        egress_config_request <= !egress_config_done && egress_alive && !config_write;
      else if (egress_config_done || !egress_alive)
        egress_config_request <= 1'b0;
    end
endmodule
