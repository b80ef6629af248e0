// Register bus slave
//
// Configuration registers live here and are copied continuously to the core
// and egress domains over four-phase handshakes. The registers themselves form
// the core copy's held bus, so a write, and the defaults after a reset, wait
// until no core copy is raised. The egress copy takes its fields from a held
// register that is loaded as the copy starts, so that nothing waits for an
// egress copy, which in mode 2 stops for as long as an egress reset. Counter reads are forwarded to the domain that owns
// the counter and answered from its held data register, or with zero while
// that domain is in reset. A reset of this domain abandons the bus access but
// not the handshake, which finishes before the next one starts.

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
  input  logic                    core_handshake_rst_n,
  input  logic                    egress_handshake_rst_n,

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
  assign egress_stat_hit = reg_addr[9:8] == 2'd2 && int'(reg_addr[7:2]) < NUM_PORTS && kind_field != 2'd3;
  assign status_hit      = reg_addr == 10'h3F0;
  assign port_number     = int'(reg_addr[5:0]) & (NUM_PORTS - 1);

  // The ninth class has address windows of its own (QUEUE_CFG at 0x080 + p, counters at 0x300 + 4p)
  if (NUM_CLASSES > 8) begin : g_ninth_class
    logic ninth_queue_hit, ninth_stat_hit;

    assign ninth_queue_hit = reg_addr[9:3] == 7'h10 && int'(reg_addr[2:0]) < NUM_PORTS;
    assign ninth_stat_hit  = reg_addr[9:5] == 5'h18 && int'(reg_addr[4:2]) < NUM_PORTS && kind_field != 2'd3;

    assign queue_hit     = (reg_addr[9:6] == 4'h1 && int'(port_field) < NUM_PORTS) || ninth_queue_hit;
    assign core_stat_hit = (reg_addr[9:8] == 2'd1 && int'(port_field) < NUM_PORTS && kind_field != 2'd3)
                           || ninth_stat_hit;
    assign queue_number  = ninth_queue_hit ? (int'(reg_addr[2:0]) & (NUM_PORTS - 1)) * NUM_CLASSES + 8
                         : ninth_stat_hit  ? (int'(reg_addr[4:2]) & (NUM_PORTS - 1)) * NUM_CLASSES + 8
                         : (int'(port_field) & (NUM_PORTS - 1)) * NUM_CLASSES + int'(class_field);
  end else begin : g_classes
    assign queue_hit     = reg_addr[9:6] == 4'h1 && int'(port_field) < NUM_PORTS && int'(class_field) < NUM_CLASSES;
    assign core_stat_hit = reg_addr[9:8] == 2'd1 && int'(port_field) < NUM_PORTS && int'(class_field) < NUM_CLASSES
                           && kind_field != 2'd3;
    assign queue_number  = (int'(port_field) & (NUM_PORTS - 1)) * NUM_CLASSES + (int'(class_field) & (NUM_CLASSES - 1));
  end

  // Until the defaults have been loaded, the registers read as the defaults.
  logic                    defaults_pending;
  logic [9:0]              port_value;
  logic [QUANTUM_BITS:0]   queue_value;

  assign port_value  = defaults_pending ? PORT_DEFAULT : port_config[port_number];
  assign queue_value = defaults_pending ? QUEUE_DEFAULT : queue_config[queue_number];

  assign local_data = port_hit   ? {16'd0, port_value[9:2], 6'd0, port_value[1:0]}
                    : queue_hit  ? {23'd0, queue_value[QUANTUM_BITS], (8 - QUANTUM_BITS)'(0),
                                    queue_value[QUANTUM_BITS-1:0]}
                    : status_hit ? {30'd0, egress_alive, core_alive}
                    : 32'd0;

  // request handshakes
  logic core_config_done, egress_config_done, core_read_done, egress_read_done;

  pktbuf_sync_bit u_core_config_ack   (.clk(clk), .rst_n(core_handshake_rst_n),   .d(core_config_ack),   .q(core_config_done));
  pktbuf_sync_bit u_egress_config_ack (.clk(clk), .rst_n(egress_handshake_rst_n), .d(egress_config_ack), .q(egress_config_done));
  pktbuf_sync_bit u_core_read_ack     (.clk(clk), .rst_n(core_handshake_rst_n),   .d(core_read_ack),     .q(core_read_done));
  pktbuf_sync_bit u_egress_read_ack   (.clk(clk), .rst_n(egress_handshake_rst_n), .d(egress_read_ack),   .q(egress_read_done));

  typedef enum logic [1:0] {IDLE, WAIT_CORE, WAIT_EGRESS} state_t;
  state_t state;

  logic access, config_write, config_free, write_fire;
  logic core_read_free, egress_read_free, core_read_start, egress_read_start;
  logic core_config_start, egress_config_start;

  assign access       = rst_n && state == IDLE && reg_req && !reg_ack;
  assign config_write = access && reg_write && (port_hit || queue_hit);
  assign config_free  = !core_config_request;
  assign write_fire   = config_write && config_free && !defaults_pending;

  // A read starts only once the previous handshake with its domain has ended.
  assign core_read_free    = !core_read_request && !core_read_done;
  assign egress_read_free  = !egress_read_request && !egress_read_done;
  assign core_read_start   = access && !reg_write && core_stat_hit && core_alive && core_read_free;
  assign egress_read_start = access && !reg_write && egress_stat_hit && egress_alive && egress_read_free;

  // Copies start only while the target domain is out of reset and the
  // defaults are loaded, and no core copy starts while a write waits, so a
  // write never waits for ever.
  assign core_config_start   = rst_n && !core_config_done && core_alive && !config_write && !defaults_pending;
  assign egress_config_start = rst_n && !egress_config_done && egress_alive && !defaults_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= IDLE;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;

      case (state)
        IDLE:
          if (access) begin
            if (config_write) begin
              reg_ack <= write_fire;
            end else if (reg_write) begin
              reg_ack <= 1'b1;
            end else if (core_stat_hit && core_alive) begin
              if (core_read_start) state <= WAIT_CORE;
            end else if (egress_stat_hit && egress_alive) begin
              if (egress_read_start) state <= WAIT_EGRESS;
            end else begin
              reg_rdata <= local_data;
              reg_ack   <= 1'b1;
            end
          end

        WAIT_CORE:
          if (core_read_done || !core_alive) begin
            reg_rdata <= core_read_done ? 32'(core_read_data) : 32'd0;
            reg_ack   <= 1'b1;
            state     <= IDLE;
          end

        WAIT_EGRESS:
          if (egress_read_done || !egress_alive) begin
            reg_rdata <= egress_read_done ? 32'(egress_read_data) : 32'd0;
            reg_ack   <= 1'b1;
            state     <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  // Requests, read indices, the configuration registers and the egress copy's
  // held register are what the target domains sample, so a reset of this
  // domain alone never clears them at once. A request falls only once its
  // acknowledge is seen, the registers change only while no core copy is
  // raised, and the egress copy's register only as an egress copy starts.
  always_ff @(posedge clk or negedge core_handshake_rst_n)
    if (!core_handshake_rst_n) begin
      core_read_request   <= 1'b0;
      core_config_request <= 1'b0;
    end else begin
      core_read_request   <= core_read_request ? !core_read_done : core_read_start;
      core_config_request <= core_config_request ? !core_config_done : core_config_start;
    end

  always_ff @(posedge clk or negedge egress_handshake_rst_n)
    if (!egress_handshake_rst_n) begin
      egress_read_request   <= 1'b0;
      egress_config_request <= 1'b0;
    end else begin
      egress_read_request   <= egress_read_request ? !egress_read_done : egress_read_start;
      egress_config_request <= egress_config_request ? !egress_config_done : egress_config_start;
    end

  always_ff @(posedge clk) begin
    if (core_read_start)   core_read_index   <= CORE_INDEX'(queue_number * 4 + int'(kind_field));
    if (egress_read_start) egress_read_index <= EGRESS_INDEX'((int'(reg_addr[7:2]) & (NUM_PORTS - 1)) * 4 + int'(kind_field));
  end

  always_ff @(posedge clk)
    defaults_pending <= !rst_n || (defaults_pending && !config_free);

  always_ff @(posedge clk)
    if (defaults_pending) begin
      if (config_free) begin
        for (int p = 0; p < NUM_PORTS; p++) port_config[p] <= PORT_DEFAULT;
        for (int q = 0; q < QUEUES; q++) queue_config[q] <= QUEUE_DEFAULT;
      end
    end else if (write_fire) begin
      if (port_hit)  port_config[port_number]   <= {reg_wdata[15:8], reg_wdata[1:0]};
      if (queue_hit) queue_config[queue_number] <= {reg_wdata[8], reg_wdata[QUANTUM_BITS-1:0]};
    end

  // configuration copies, repeated continuously
  always_ff @(posedge clk)
    if (egress_config_start && !egress_config_request)
      for (int p = 0; p < NUM_PORTS; p++) begin
        egress_config_bus[p*8 +: 8]        <= port_config[p][9:2];
        egress_config_bus[NUM_PORTS*8 + p] <= port_config[p][1];
      end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      core_config_bus[p] = port_config[p][0];
    for (int q = 0; q < QUEUES; q++) begin
      core_config_bus[NUM_PORTS + q*QUANTUM_BITS +: QUANTUM_BITS] = queue_config[q][QUANTUM_BITS-1:0];
      core_config_bus[NUM_PORTS + QUEUES*QUANTUM_BITS + q]       = queue_config[q][QUANTUM_BITS];
    end
  end
endmodule
