// Packet buffer with output scheduler
//
// Packets from NUM_PORTS ingress ports are stored in per-port SRAM slots and
// queued per egress port and traffic class. Each egress port's scheduler
// moves one packet at a time into a dual-clock FIFO, and the egress side frames
// it with a CRC-32. Configuration and counters are reached over a register bus
// on clk_reg, and the egress domain runs on clk_eg or on clk_in divided by two.

module pktbuf #(
`ifdef PKTBUF_REDUCED
  parameter int NUM_PORTS   = 1,
  parameter int NUM_CLASSES = 2,
  parameter int DATA_BANKS  = 1,
  parameter int STAT_WIDTH  = 12,
`else
  parameter int NUM_PORTS   = 4,
  parameter int NUM_CLASSES = 8,
  parameter int DATA_BANKS  = 2,
  parameter int STAT_WIDTH  = 16,
`endif
  parameter int SLOT_WORDS   = 32,
  parameter int FIFO_DEPTH   = 8,
  parameter int QUANTUM_BITS = 6
) (
  input  logic                   clk_in,
  input  logic                   clk_eg,
  input  logic                   clk_reg,
  input  logic                   rst_in_n,
  input  logic                   rst_eg_n,
  input  logic                   rst_reg_n,
  input  logic                   eg_clk_sel,
  output logic                   eg_phase,

  input  logic [NUM_PORTS-1:0]    in_valid,
  output logic [NUM_PORTS-1:0]    in_ready,
  input  logic [NUM_PORTS-1:0]    in_sop,
  input  logic [NUM_PORTS-1:0]    in_eop,
  input  logic [NUM_PORTS*32-1:0] in_data,

  output logic [NUM_PORTS-1:0]    out_valid,
  input  logic [NUM_PORTS-1:0]    out_ready,
  output logic [NUM_PORTS-1:0]    out_sop,
  output logic [NUM_PORTS-1:0]    out_eop,
  output logic [NUM_PORTS-1:0]    out_err,
  output logic [NUM_PORTS*32-1:0] out_data,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata
);
  localparam int QUEUES       = NUM_PORTS * NUM_CLASSES;
  localparam int CLASS_BITS   = NUM_CLASSES > 1 ? $clog2(NUM_CLASSES) : 1;
  localparam int OFFSET_BITS  = $clog2(SLOT_WORDS);
  localparam int FIFO_BITS    = $clog2(FIFO_DEPTH);
  localparam int CORE_WIDTH   = NUM_PORTS + QUEUES * (QUANTUM_BITS + 1);
  localparam int EGRESS_WIDTH = NUM_PORTS * 9;
  localparam int CORE_INDEX   = $clog2(QUEUES * 4);
  localparam int EGRESS_INDEX = $clog2(NUM_PORTS * 4);

  localparam logic [CORE_WIDTH-1:0]   CORE_DEFAULT   = {{QUEUES{1'b0}}, {QUEUES{QUANTUM_BITS'(32)}}, {NUM_PORTS{1'b1}}};
  localparam logic [EGRESS_WIDTH-1:0] EGRESS_DEFAULT = {{NUM_PORTS{1'b0}}, {NUM_PORTS{8'h80}}};

  // egress clock: clk_eg, or clk_in divided by two
  logic eg_div_q, eg_div_q_n, eg_div_clock, eg_clock, divider_rst_n;

  sg13g2_dfrbp_1 u_eg_div_ff (.CLK(clk_in), .D(eg_div_q_n), .RESET_B(divider_rst_n), .Q(eg_div_q), .Q_N(eg_div_q_n));
  sg13g2_buf_1   u_eg_div_buf (.A(eg_div_q), .X(eg_div_clock));
  sg13g2_mux2_1  u_eg_clk_mux (.A0(clk_eg), .A1(eg_div_clock), .S(eg_clk_sel), .X(eg_clock));

  // eg_phase is high in the clk_in cycles in which the divided clock is high.
  always_ff @(posedge clk_in or negedge divider_rst_n)
    if (!divider_rst_n) eg_phase <= 1'b0;
    else                eg_phase <= eg_div_q_n;

  // resets
  logic core_rst_n, egress_rst_n, reg_rst_n, core_alive, egress_alive;
  logic core_handshake_rst_n, egress_handshake_rst_n, reg_core_handshake_rst_n, reg_egress_handshake_rst_n;

  pktbuf_reset_sync u_core_reset    (.clk(clk_in),   .arst_n(rst_in_n),  .rst_n(core_rst_n));
  pktbuf_reset_sync u_divider_reset (.clk(clk_in),   .arst_n(rst_eg_n),  .rst_n(divider_rst_n));
  pktbuf_reset_sync u_egress_reset  (.clk(eg_clock), .arst_n(rst_eg_n),  .rst_n(egress_rst_n));
  pktbuf_reset_sync u_reg_reset     (.clk(clk_reg),  .arst_n(rst_reg_n), .rst_n(reg_rst_n));

  pktbuf_sync_level u_core_status   (.clk(clk_reg), .d(rst_in_n), .q(core_alive));
  pktbuf_sync_level u_egress_status (.clk(clk_reg), .d(rst_eg_n), .q(egress_alive));

  // The handshakes between the register domain and a target domain are reset
  // only while both domains are in reset, on each side's own clock.
  pktbuf_reset_sync u_core_handshake_reset       (.clk(clk_in),   .arst_n(rst_in_n | rst_reg_n), .rst_n(core_handshake_rst_n));
  pktbuf_reset_sync u_egress_handshake_reset     (.clk(eg_clock), .arst_n(rst_eg_n | rst_reg_n), .rst_n(egress_handshake_rst_n));
  pktbuf_reset_sync u_reg_core_handshake_reset   (.clk(clk_reg),  .arst_n(rst_in_n | rst_reg_n), .rst_n(reg_core_handshake_rst_n));
  pktbuf_reset_sync u_reg_egress_handshake_reset (.clk(clk_reg),  .arst_n(rst_eg_n | rst_reg_n), .rst_n(reg_egress_handshake_rst_n));

  // So are the flush handshakes of the egress FIFOs, between the core and
  // egress domains.
  logic core_flush_handshake_rst_n, egress_flush_handshake_rst_n;

  pktbuf_reset_sync u_core_flush_handshake_reset   (.clk(clk_in),   .arst_n(rst_in_n | rst_eg_n), .rst_n(core_flush_handshake_rst_n));
  pktbuf_reset_sync u_egress_flush_handshake_reset (.clk(eg_clock), .arst_n(rst_in_n | rst_eg_n), .rst_n(egress_flush_handshake_rst_n));

  // register bus and crossings
  logic                    core_config_request, core_config_ack, egress_config_request, egress_config_ack;
  logic [CORE_WIDTH-1:0]   core_config_bus, core_config;
  logic [EGRESS_WIDTH-1:0] egress_config_bus, egress_config;
  logic                    core_read_request, core_read_ack, egress_read_request, egress_read_ack;
  logic [CORE_INDEX-1:0]   core_read_index;
  logic [EGRESS_INDEX-1:0] egress_read_index;
  logic [STAT_WIDTH-1:0]   core_read_data, egress_read_data;

  pktbuf_regs #(
    .NUM_PORTS(NUM_PORTS), .NUM_CLASSES(NUM_CLASSES), .QUANTUM_BITS(QUANTUM_BITS), .STAT_WIDTH(STAT_WIDTH)
  ) u_regs (
    .clk(clk_reg), .rst_n(reg_rst_n),
    .core_handshake_rst_n(reg_core_handshake_rst_n), .egress_handshake_rst_n(reg_egress_handshake_rst_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .core_alive(core_alive), .egress_alive(egress_alive),
    .core_config_request(core_config_request), .core_config_bus(core_config_bus),
    .core_config_ack(core_config_ack),
    .egress_config_request(egress_config_request), .egress_config_bus(egress_config_bus),
    .egress_config_ack(egress_config_ack),
    .core_read_request(core_read_request), .core_read_index(core_read_index),
    .core_read_ack(core_read_ack), .core_read_data(core_read_data),
    .egress_read_request(egress_read_request), .egress_read_index(egress_read_index),
    .egress_read_ack(egress_read_ack), .egress_read_data(egress_read_data)
  );

  pktbuf_config_target #(.WIDTH(CORE_WIDTH), .DEFAULT(CORE_DEFAULT)) u_core_config (
    .clk(clk_in), .rst_n(core_rst_n), .handshake_rst_n(core_handshake_rst_n), .request(core_config_request), .bus(core_config_bus),
    .ack(core_config_ack), .config_out(core_config)
  );

  pktbuf_config_target #(.WIDTH(EGRESS_WIDTH), .DEFAULT(EGRESS_DEFAULT)) u_egress_config (
    .clk(eg_clock), .rst_n(egress_rst_n), .handshake_rst_n(egress_handshake_rst_n), .request(egress_config_request), .bus(egress_config_bus),
    .ack(egress_config_ack), .config_out(egress_config)
  );

  // ingress ports
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] request, grant;
  logic [NUM_PORTS-1:0]                granted, write_valid, commit_valid, commit_good;
  logic [NUM_PORTS*OFFSET_BITS-1:0]    write_offset;
  logic [NUM_PORTS*32-1:0]             write_data;
  logic [NUM_PORTS*CLASS_BITS-1:0]     commit_class;
  logic [NUM_PORTS*8-1:0]              commit_length;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : u_ingress
    logic [NUM_PORTS-1:0] port_request;

    pktbuf_ingress #(.NUM_PORTS(NUM_PORTS), .NUM_CLASSES(NUM_CLASSES), .SLOT_WORDS(SLOT_WORDS)) u_port (
      .clk(clk_in), .rst_n(core_rst_n),
      .in_valid(in_valid[i]), .in_sop(in_sop[i]), .in_eop(in_eop[i]), .in_data(in_data[i*32 +: 32]),
      .in_ready(in_ready[i]),
      .request(port_request), .granted(granted[i]),
      .write_valid(write_valid[i]), .write_offset(write_offset[i*OFFSET_BITS +: OFFSET_BITS]),
      .write_data(write_data[i*32 +: 32]),
      .commit_valid(commit_valid[i]), .commit_good(commit_good[i]),
      .commit_class(commit_class[i*CLASS_BITS +: CLASS_BITS]), .commit_length(commit_length[i*8 +: 8])
    );

    for (genvar d = 0; d < NUM_PORTS; d++) begin : g_route
      assign request[d][i] = port_request[d];
    end

    always_comb begin
      granted[i] = 1'b0;
      for (int d = 0; d < NUM_PORTS; d++) granted[i] |= grant[d][i];
    end
  end

  // egress ports
  logic [QUEUES*4*STAT_WIDTH-1:0]    queue_counters;
  logic [NUM_PORTS*4*STAT_WIDTH-1:0] port_counters;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : u_port
    logic                  fifo_push, fifo_pop, fifo_empty, fifo_write_flush_n, fifo_read_flush_n, egress_idle;
    logic [33:0]           fifo_write_data, fifo_read_data;
    logic [FIFO_BITS:0]    fifo_used;
    logic [NUM_CLASSES*STAT_WIDTH-1:0] rx_packets, rx_bytes, drops;
    logic [STAT_WIDTH-1:0] sent_packets, error_packets, sent_bytes;

    pktbuf_port #(
      .NUM_PORTS(NUM_PORTS), .NUM_CLASSES(NUM_CLASSES), .DATA_BANKS(DATA_BANKS),
      .SLOT_WORDS(SLOT_WORDS), .FIFO_DEPTH(FIFO_DEPTH), .QUANTUM_BITS(QUANTUM_BITS), .STAT_WIDTH(STAT_WIDTH)
    ) u_core (
      .clk(clk_in), .rst_n(core_rst_n), .flush_n(fifo_write_flush_n),
      .request(request[p]), .grant(grant[p]),
      .write_valid(write_valid), .write_offset(write_offset), .write_data(write_data),
      .commit_valid(commit_valid), .commit_good(commit_good),
      .commit_class(commit_class), .commit_length(commit_length),
      .port_enable(core_config[p]),
      .quantum(core_config[NUM_PORTS + p*NUM_CLASSES*QUANTUM_BITS +: NUM_CLASSES*QUANTUM_BITS]),
      .strict(core_config[NUM_PORTS + QUEUES*QUANTUM_BITS + p*NUM_CLASSES +: NUM_CLASSES]),
      .fifo_push(fifo_push), .fifo_data(fifo_write_data), .fifo_used(fifo_used),
      .rx_packets(rx_packets), .rx_bytes(rx_bytes), .drops(drops)
    );

    pktbuf_async_fifo #(.WIDTH(34), .DEPTH(FIFO_DEPTH)) u_fifo (
      .write_clk(clk_in), .write_rst_n(core_rst_n), .write_handshake_rst_n(core_flush_handshake_rst_n), .push(fifo_push), .write_data(fifo_write_data),
      .used(fifo_used), .write_flush_n(fifo_write_flush_n),
      .read_clk(eg_clock), .read_rst_n(egress_rst_n), .read_handshake_rst_n(egress_flush_handshake_rst_n), .pop(fifo_pop), .read_idle(egress_idle),
      .empty(fifo_empty), .read_data(fifo_read_data), .read_flush_n(fifo_read_flush_n)
    );

    pktbuf_egress #(.STAT_WIDTH(STAT_WIDTH)) u_egress (
      .clk(eg_clock), .rst_n(egress_rst_n), .flush_n(fifo_read_flush_n),
      .fifo_empty(fifo_empty), .fifo_data(fifo_read_data), .fifo_pop(fifo_pop), .idle(egress_idle),
      .shaper_enable(egress_config[NUM_PORTS*8 + p]), .shaper_rate(egress_config[p*8 +: 8]),
      .out_ready(out_ready[p]), .out_valid(out_valid[p]), .out_sop(out_sop[p]), .out_eop(out_eop[p]),
      .out_err(out_err[p]), .out_data(out_data[p*32 +: 32]),
      .sent_packets(sent_packets), .error_packets(error_packets), .sent_bytes(sent_bytes)
    );

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_queue
      localparam int BASE = ((p * NUM_CLASSES + c) * 4) * STAT_WIDTH;
      assign queue_counters[BASE +: STAT_WIDTH]                  = rx_packets[c*STAT_WIDTH +: STAT_WIDTH];
      assign queue_counters[BASE + STAT_WIDTH +: STAT_WIDTH]     = rx_bytes[c*STAT_WIDTH +: STAT_WIDTH];
      assign queue_counters[BASE + 2 * STAT_WIDTH +: STAT_WIDTH] = drops[c*STAT_WIDTH +: STAT_WIDTH];
      assign queue_counters[BASE + 3 * STAT_WIDTH +: STAT_WIDTH] = '0;
    end

    assign port_counters[(p*4) * STAT_WIDTH +: STAT_WIDTH]     = sent_packets;
    assign port_counters[(p*4 + 1) * STAT_WIDTH +: STAT_WIDTH] = error_packets;
    assign port_counters[(p*4 + 2) * STAT_WIDTH +: STAT_WIDTH] = sent_bytes;
    assign port_counters[(p*4 + 3) * STAT_WIDTH +: STAT_WIDTH] = '0;
  end

  // counter reads
  pktbuf_read_target #(.COUNT(QUEUES * 4), .WIDTH(STAT_WIDTH)) u_core_counters (
    .clk(clk_in), .rst_n(core_rst_n), .handshake_rst_n(core_handshake_rst_n), .request(core_read_request), .index(core_read_index),
    .counters(queue_counters), .ack(core_read_ack), .data(core_read_data)
  );

  pktbuf_read_target #(.COUNT(NUM_PORTS * 4), .WIDTH(STAT_WIDTH)) u_egress_counters (
    .clk(eg_clock), .rst_n(egress_rst_n), .handshake_rst_n(egress_handshake_rst_n), .request(egress_read_request), .index(egress_read_index),
    .counters(port_counters), .ack(egress_read_ack), .data(egress_read_data)
  );
endmodule
