`timescale 1ns/1ps
// Self-checking testbench for pktbuf, with a reference model of the queues and counters

module pktbuf_tb;
`ifdef PKTBUF_REDUCED
  localparam int NUM_PORTS   = 1;
  localparam int NUM_CLASSES = 2;
  localparam int DATA_BANKS  = 1;
  localparam int STAT_WIDTH  = 12;
`elsif PKTBUF_DROP
  localparam int NUM_PORTS   = 4;
  localparam int NUM_CLASSES = 9;
  localparam int DATA_BANKS  = 2;
  localparam int STAT_WIDTH  = 16;
`else
  localparam int NUM_PORTS   = 4;
  localparam int NUM_CLASSES = 8;
  localparam int DATA_BANKS  = 2;
  localparam int STAT_WIDTH  = 16;
`endif
  localparam int SLOT_WORDS = 32;
  localparam int SLOTS      = DATA_BANKS * 256 / SLOT_WORDS;
  localparam int QUEUES     = NUM_PORTS * NUM_CLASSES;

  // run options
  string test = "traffic";
  int    seed = 1;
  real   period_ns = 8.0;
  bit    drift = 1'b0;
  bit    verbose = 1'b0;
  bit    passed = 1'b0;

  // Clocks. clk_eg and clk_reg start with odd phase offsets, and in drifting
  // runs their periods sweep slowly between 80% and 120% of the nominal value.
  logic   clk_in = 1'b0, clk_eg = 1'b0, clk_reg = 1'b0;
  real    eg_nominal = 8.0, reg_nominal = 20.0, eg_period, reg_period, eg_step, reg_step;
  longint in_cycles = 0, eg_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_in = ~clk_in;
  end

  initial begin
    void'($value$plusargs("eg_period_ns=%f", eg_nominal));
    eg_period = eg_nominal;
    eg_step   = eg_nominal / 2000.0;
    #1.37;
    forever begin
      #(eg_period / 2.0) clk_eg = 1'b1;
      #(eg_period / 2.0) clk_eg = 1'b0;
      eg_cycles++;
      if (drift) begin
        eg_period += eg_step;
        if (eg_period > 1.2 * eg_nominal || eg_period < 0.8 * eg_nominal) eg_step = -eg_step;
      end
    end
  end

  initial begin
    void'($value$plusargs("reg_period_ns=%f", reg_nominal));
    reg_period = reg_nominal;
    reg_step   = reg_nominal / 1500.0;
    #2.71;
    forever begin
      #(reg_period / 2.0) clk_reg = 1'b1;
      #(reg_period / 2.0) clk_reg = 1'b0;
      if (drift) begin
        reg_period += reg_step;
        if (reg_period > 1.2 * reg_nominal || reg_period < 0.8 * reg_nominal) reg_step = -reg_step;
      end
    end
  end

  always @(posedge clk_in) in_cycles++;

  // design under test
  logic                    rst_in_n = 1'b1, rst_eg_n = 1'b1, rst_reg_n = 1'b1, eg_clk_sel = 1'b0;
  logic                    eg_phase;
  logic [NUM_PORTS-1:0]    in_valid, in_ready, in_sop, in_eop;
  logic [NUM_PORTS*32-1:0] in_data;
  logic [NUM_PORTS-1:0]    out_valid, out_ready, out_sop, out_eop, out_err;
  logic [NUM_PORTS*32-1:0] out_data;
  logic                    reg_req = 1'b0, reg_write = 1'b0, reg_ack;
  logic [9:0]              reg_addr = '0;
  logic [31:0]             reg_wdata = '0, reg_rdata;

  pktbuf dut (.*);

  logic        tx_valid [NUM_PORTS];
  logic        tx_sop   [NUM_PORTS];
  logic        tx_eop   [NUM_PORTS];
  logic [31:0] tx_data  [NUM_PORTS];
  logic        rx_ready [NUM_PORTS];

  always_comb
    for (int p = 0; p < NUM_PORTS; p++) begin
      in_valid[p]         = tx_valid[p];
      in_sop[p]           = tx_sop[p];
      in_eop[p]           = tx_eop[p];
      in_data[p*32 +: 32] = tx_data[p];
      out_ready[p]        = rx_ready[p];
    end

  // Failure and watchdog. A directed case names its stimulus in situation,
  // which every failure then prints.
  string situation = "";

  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s%s, time %0t)", message, test, situation == "" ? "" : {", ", situation}, $time);
    $fatal(1, "pktbuf_tb");
  endtask

  initial begin
    #(2ms);
    fail("watchdog expired");
  end

  // Packet format. With nine classes, bit 11 selects the ninth and the tag
  // gives up that bit. The ninth class's headers carry tag bits in 10:8, which
  // the block must ignore.
  function automatic logic [31:0] make_header(int tag, int dest, int class_index, int length);
    logic [16:0] t = 17'(tag);
    if (NUM_CLASSES > 8)
      return {t[15:8], 8'(length), t[7:4], class_index == 8 ? {1'b1, t[2:0]} : {1'b0, 3'(class_index)},
              t[3:0], 4'(dest)};
    return {t[16:9], 8'(length), t[8:4], 3'(class_index), t[3:0], 4'(dest)};
  endfunction

  function automatic int tag_of(logic [31:0] header);
    if (NUM_CLASSES > 8) return int'({header[31:24], header[15:12], header[7:4]});
    return int'({header[31:24], header[15:11], header[7:4]});
  endfunction

  function automatic int class_of(logic [31:0] header);
    if (NUM_CLASSES > 8) return header[11] ? 8 : int'(header[10:8]);
    return int'(header[10:8]) % NUM_CLASSES;
  endfunction

  function automatic int dest_of(logic [31:0] header);
    return int'(header[3:0]) % NUM_PORTS;
  endfunction

  function automatic int length_of(logic [31:0] header);
    return int'(header[23:16]);
  endfunction

  function automatic logic [31:0] payload(int tag, int index);
    logic [31:0] value = 32'(tag) * 32'h9E3779B1 + 32'(index) * 32'h85EBCA6B;
    return value ^ (value >> 15);
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [31:0] data);
    for (int i = 0; i < 32; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  // Expected packets are kept in fixed rings indexed by port * NUM_CLASSES +
  // class. Arrays of queues lost entries under Verilator 5.046, so none are used.
  localparam int RING = 4096;
  localparam int ORDER = QUEUES;
  int          expected_tags [QUEUES + 1][RING];
  realtime     expected_time [QUEUES + 1][RING];
  int          expected_head [QUEUES + 1] = '{default: 0};
  int          expected_tail [QUEUES + 1] = '{default: 0};
  logic [31:0] sent_header [int];
  int          next_tag = 1;
  int          core_epoch = 0;
  int          model_rx_packets [QUEUES] = '{default: 0};
  int          model_rx_bytes [QUEUES] = '{default: 0};
  int          model_drops [QUEUES] = '{default: 0};
  int          model_sent_packets [NUM_PORTS] = '{default: 0};
  int          model_error_packets [NUM_PORTS] = '{default: 0};
  int          model_sent_bytes [NUM_PORTS] = '{default: 0};

  // Allowances left by resets. An egress reset that comes between packets at
  // the receiver may have lost the packet that the scheduler had taken, which
  // can only be one committed before that reset.
  localparam int OPEN_RESETS = 256;
  int          cut_tag [NUM_PORTS] = '{default: -1};
  bit          flush_lag [NUM_PORTS] = '{default: 1'b0};
  realtime     open_reset [NUM_PORTS][OPEN_RESETS];
  int          open_resets [NUM_PORTS] = '{default: 0};
  bit          reset_used [OPEN_RESETS];

  // receiver state
  bit          rx_in_packet [NUM_PORTS] = '{default: 1'b0};
  int          rx_tag [NUM_PORTS], rx_index [NUM_PORTS], rx_length [NUM_PORTS];
  logic [31:0] rx_crc [NUM_PORTS];

  // optional exact service order on port 0
  bit          order_check = 1'b0;

  function automatic int queue_size(int queue);
    return expected_tail[queue] - expected_head[queue];
  endfunction

  function automatic int queue_at(int queue, int index);
    return expected_tags[queue][(expected_head[queue] + index) % RING];
  endfunction

  function automatic void queue_push(int queue, int tag);
    expected_tags[queue][expected_tail[queue] % RING] = tag;
    expected_time[queue][expected_tail[queue] % RING] = $realtime;
    expected_tail[queue]++;
  endfunction

  function automatic void queue_pop(int queue);
    expected_head[queue]++;
  endfunction

  // figures
  int delivered = 0, dropped_sent = 0, lost_to_reset = 0, cut_packets = 0, senders_busy = 0;
  int delivered_port [NUM_PORTS] = '{default: 0};

  // traffic knobs
  int gap_percent = 20, stall_percent = 20, bad_percent = 10;
  bit core_resetting = 1'b0, egress_resetting = 1'b0;

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx_valid[p] = 1'b0;
      tx_sop[p]   = 1'b0;
      tx_eop[p]   = 1'b0;
      tx_data[p]  = '0;
      rx_ready[p] = 1'b0;
      cut_tag[p]  = -1;
    end
  end

  // Inputs change on falling edges only, and a word is taken on the rising
  // edge at which in_ready is high.
  realtime last_drive [NUM_PORTS] = '{default: -1.0};

  task automatic drive_word(int port, logic [31:0] data, bit sop, bit eop, output int epoch);
    if (last_drive[port] != $realtime) @(negedge clk_in);
    if (!core_resetting)
      while ($urandom_range(99) < gap_percent) @(negedge clk_in);
    tx_valid[port] = 1'b1;
    tx_data[port]  = data;
    tx_sop[port]   = sop;
    tx_eop[port]   = eop;
    do @(posedge clk_in); while (!in_ready[port]);
    epoch = core_epoch;
    @(negedge clk_in);
    tx_valid[port]   = 1'b0;
    last_drive[port] = $realtime;
  endtask

  // Sends one packet. A bad packet has a length field that does not match its
  // payload, a zero length, or more payload words than a slot holds.
  task automatic send_packet(int port, int dest, int class_index, int length, int kind);
    int tag = next_tag++;
    int actual, field, epoch, last_epoch, queue, dest_port, class_number;
    logic [31:0] header;
    bit good;

    case (kind)
      0: begin field = length; actual = length; end
      1: begin field = length; actual = length + 1 + $urandom_range(2); end
      2: begin field = length + 1; actual = length; end
      3: begin field = 0; actual = length; end
      4: begin field = SLOT_WORDS + $urandom_range(8); actual = field; end
      default: begin field = length; actual = 0; end
    endcase
    good   = kind == 0;
    header = make_header(tag, dest, class_index, field);
    sent_header[tag] = header;

    drive_word(port, header, 1'b1, actual == 0, epoch);
    last_epoch = epoch;
    for (int i = 0; i < actual; i++)
      drive_word(port, payload(tag, i), 1'b0, i == actual - 1, last_epoch);

    // A packet cut by a core reset is not counted anywhere. That includes one
    // whose eop was taken just before the reset, as it is committed a cycle later.
    if (epoch != last_epoch || last_epoch != core_epoch) return;
    dest_port    = dest_of(header);
    class_number = class_of(header);
    queue        = dest_port * NUM_CLASSES + class_number;
    if (verbose) $display("%t commit packet %0d kind %0d queue %0d", $time, tag, kind, queue);
    if (good) begin
      queue_push(queue, tag);
      model_rx_packets[queue]++;
      model_rx_bytes[queue] += 4 * (length + 1);
    end else begin
      model_drops[queue]++;
      dropped_sent++;
    end
  endtask

  task automatic send_random(int port, int count, int dest = -1, int class_index = -1);
    senders_busy++;
    for (int n = 0; n < count; n++) begin
      int kind = $urandom_range(99) < bad_percent ? 1 + $urandom_range(4) : 0;
      send_packet(port, dest < 0 ? $urandom_range(NUM_PORTS - 1) : dest,
                  class_index < 0 ? $urandom_range(NUM_CLASSES - 1) : class_index,
                  1 + $urandom_range(SLOT_WORDS - 2), kind);
    end
    senders_busy--;
  endtask

  // Whether the first count entries of a queue can each be the loss of a
  // different open reset that came after its commit. The newest entry picks
  // first, since it has the fewest resets to choose from. The resets picked
  // are marked in reset_used, which the caller clears.
  function automatic bit losses_explained(int port, int queue, int count);
    for (int i = count - 1; i >= 0; i--) begin
      realtime committed = expected_time[queue][(expected_head[queue] + i) % RING];
      int      pick = -1;
      for (int r = 0; r < open_resets[port] && pick < 0; r++)
        if (!reset_used[r] && open_reset[port][r] > committed) pick = r;
      if (pick < 0) return 1'b0;
      reset_used[pick] = 1'b1;
    end
    return 1'b1;
  endfunction

  // Closes the resets marked in reset_used, and every reset older than all
  // entries still queued on the port, which cannot have lost any of them.
  function automatic void close_resets(int port);
    realtime oldest = -1.0;
    int      kept = 0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      int queue = port * NUM_CLASSES + c;
      if (queue_size(queue) > 0 && (oldest < 0.0 || expected_time[queue][expected_head[queue] % RING] < oldest))
        oldest = expected_time[queue][expected_head[queue] % RING];
    end
    for (int r = 0; r < open_resets[port]; r++)
      if (!reset_used[r] && oldest >= 0.0 && open_reset[port][r] > oldest) open_reset[port][kept++] = open_reset[port][r];
    open_resets[port] = kept;
  endfunction

  function automatic void clear_used();
    for (int r = 0; r < OPEN_RESETS; r++) reset_used[r] = 1'b0;
  endfunction

  // A packet starts as the head of its class, as one that a core reset cut,
  // or behind entries that open egress resets explain as lost.
  task automatic start_packet(int port, int tag);
    int queue = port * NUM_CLASSES + class_of(sent_header[tag]);
    int index = -1;
    if (cut_tag[port] == tag) return;
    for (int i = 0; i < queue_size(queue) && index < 0; i++)
      if (queue_at(queue, i) == tag) index = i;
    clear_used();
    if (index > 0 && losses_explained(port, queue, index)) begin
      repeat (index) queue_pop(queue);
      lost_to_reset += index;
      close_resets(port);
    end else if (index != 0) begin
      if (!flush_lag[port])
        fail($sformatf("port %0d started packet %0d, which is not next in class %0d", port, tag, class_of(sent_header[tag])));
      cut_tag[port] = tag;
    end
    flush_lag[port] = 1'b0;
  endtask

  // egress receiver model
  task automatic complete_packet(int port, int tag);
    int class_index = class_of(sent_header[tag]);
    int queue = port * NUM_CLASSES + class_index;
    if (verbose) $display("%t deliver port %0d packet %0d class %0d", $time, port, tag, class_index);
    if (queue_size(queue) > 0 && queue_at(queue, 0) == tag) begin
      queue_pop(queue);
      clear_used();
      close_resets(port);
    end else if (cut_tag[port] == tag) begin
      cut_tag[port] = -1;
    end else begin
      fail($sformatf("port %0d delivered packet %0d out of order in class %0d", port, tag, class_index));
    end

    if (order_check && port == 0) begin
      if (queue_size(ORDER) == 0 || queue_at(ORDER, 0) != tag)
        fail($sformatf("service order: got packet %0d, expected %0d", tag,
                       queue_size(ORDER) ? queue_at(ORDER, 0) : -1));
      queue_pop(ORDER);
    end
    delivered++;
    delivered_port[port]++;
  endtask

  task automatic receive_word(int port, logic [31:0] data, bit sop, bit eop, bit err);
    model_sent_bytes[port] += 4;
    if (eop && err) model_error_packets[port]++;
    else if (eop)   model_sent_packets[port]++;

    if (!rx_in_packet[port]) begin
      int tag = tag_of(data);
      if (!sop || eop || err) fail($sformatf("port %0d word %h outside a packet", port, data));
      if (!sent_header.exists(tag) || sent_header[tag] != data)
        fail($sformatf("port %0d unknown header %h", port, data));
      if (dest_of(data) != port) fail($sformatf("port %0d got packet %0d for port %0d", port, tag, dest_of(data)));
      start_packet(port, tag);
      rx_in_packet[port] = 1'b1;
      rx_tag[port]       = tag;
      rx_index[port]     = 0;
      rx_length[port]    = length_of(data);
      rx_crc[port]       = crc_word(32'hFFFFFFFF, data);
    end else if (sop) begin
      fail($sformatf("port %0d sop inside packet %0d", port, rx_tag[port]));
    end else if (err) begin
      if (!eop || cut_tag[port] != rx_tag[port])
        fail($sformatf("port %0d unexpected error word in packet %0d", port, rx_tag[port]));
      cut_tag[port]      = -1;
      rx_in_packet[port] = 1'b0;
      cut_packets++;
    end else if (rx_index[port] == rx_length[port]) begin
      if (!eop) fail($sformatf("port %0d packet %0d too long", port, rx_tag[port]));
      if (data != ~rx_crc[port]) fail($sformatf("port %0d packet %0d bad CRC %h", port, rx_tag[port], data));
      rx_in_packet[port] = 1'b0;
      complete_packet(port, rx_tag[port]);
    end else begin
      if (eop) fail($sformatf("port %0d packet %0d short", port, rx_tag[port]));
      if (data != payload(rx_tag[port], rx_index[port]))
        fail($sformatf("port %0d packet %0d word %0d is %h", port, rx_tag[port], rx_index[port], data));
      rx_crc[port] = crc_word(rx_crc[port], data);
      rx_index[port]++;
    end
  endtask

  // Receivers. In mode 2 the receiver runs on clk_in alone: on an edge that
  // ends a cycle with eg_phase high it samples the port and sets out_ready for
  // the next divided-clock edge, where the transfer then takes place.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_receiver
    always @(posedge clk_eg)
      if (!eg_clk_sel && judged && !(directed && (p == directed_port || others_counted))) begin
        if (out_valid[p] && out_ready[p])
          receive_word(p, out_data[p*32 +: 32], out_sop[p], out_eop[p], out_err[p]);
        @(negedge clk_eg);
        rx_ready[p] = egress_resetting || $urandom_range(99) >= stall_percent;
      end

    always @(posedge clk_in)
      if (eg_clk_sel && judged && eg_phase && !(directed && (p == directed_port || others_counted))) begin
        bit ready;
        ready = egress_resetting || $urandom_range(99) >= stall_percent;
        if (out_valid[p] && ready)
          receive_word(p, out_data[p*32 +: 32], out_sop[p], out_eop[p], out_err[p]);
        @(negedge clk_in);
        rx_ready[p] = ready;
      end
  end

  // Directed receiver. It takes ready_limit words of its port, then holds
  // out_ready low until ready_limit is set to -1. In mode 2 it works like the
  // receivers above, on clk_in and eg_phase.
  typedef struct packed {
    logic        sop, eop, err;
    logic [31:0] data;
  } egress_word_t;

  bit           directed = 1'b0;
  int           directed_port = 0, ready_limit = -1;
  egress_word_t captured [$];

  // With others_counted set, the other ports stay ready and their words are
  // only counted.
  bit           others_counted = 1'b0;
  int           other_words = 0;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_other_port
    always @(posedge clk_eg)
      if (!eg_clk_sel && directed && others_counted && p != directed_port && out_valid[p] && out_ready[p])
        other_words++;

    always @(posedge clk_in)
      if (eg_clk_sel && directed && others_counted && p != directed_port && eg_phase && out_valid[p] && out_ready[p])
        other_words++;
  end

  always @(posedge clk_eg)
    if (!eg_clk_sel && directed && out_valid[directed_port] && out_ready[directed_port])
      captured.push_back({out_sop[directed_port], out_eop[directed_port], out_err[directed_port],
                          out_data[directed_port*32 +: 32]});

  always @(negedge clk_eg)
    if (!eg_clk_sel && directed) rx_ready[directed_port] = ready_limit < 0 || captured.size() < ready_limit;

  always @(posedge clk_in)
    if (eg_clk_sel && directed && eg_phase) begin
      bit ready;
      ready = ready_limit < 0 || captured.size() < ready_limit;
      if (out_valid[directed_port] && ready)
        captured.push_back({out_sop[directed_port], out_eop[directed_port], out_err[directed_port],
                            out_data[directed_port*32 +: 32]});
      @(negedge clk_in);
      rx_ready[directed_port] = ready;
    end

  // No port accepts a transfer while the logic behind it is in reset. Outputs
  // are judged once the power-on reset has acted.
  bit judged = 1'b0;

  always @(posedge clk_in)
    if (judged && !rst_in_n && |in_ready) fail("in_ready high during core reset");

  always @(posedge clk_in or posedge clk_eg)
    if (judged && !rst_eg_n && |out_valid) fail("out_valid high during egress reset");

  always @(posedge clk_reg)
    if (judged && !rst_reg_n && reg_ack) fail("reg_ack high during register reset");

  always @(posedge clk_reg)
    if (judged && reg_ack && !reg_req) fail("reg_ack with no request");

  // register bus
  // clk_reg edges from the request to the acknowledge of the last access
  int access_cycles = 0;

  task automatic reg_access(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] result);
    int wait_cycles = 0;
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(posedge clk_reg);
      if (++wait_cycles > 500) fail($sformatf("no ack for register %h", address));
    end while (!reg_ack);
    result        = reg_rdata;
    access_cycles = wait_cycles;
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  task automatic reg_write_word(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_check(logic [9:0] address, logic [31:0] value, string what);
    logic [31:0] result;
    reg_access(1'b0, address, '0, result);
    if (result !== value) fail($sformatf("%s: register %h read %h, expected %h", what, address, result, value));
  endtask

  function automatic logic [9:0] port_address(int port);
    return 10'(port);
  endfunction

  function automatic logic [9:0] queue_address(int port, int class_index);
    if (class_index == 8) return 10'h080 + 10'(port);
    return 10'h040 + 10'(port * 8 + class_index);
  endfunction

  // kind 0 received packets, 1 received bytes, 2 drops
  function automatic logic [9:0] counter_address(int port, int class_index, int kind);
    if (class_index == 8) return 10'h300 + 10'(port * 4 + kind);
    return 10'h100 + 10'(port * 32 + class_index * 4 + kind);
  endfunction

  function automatic logic [31:0] wrap(int value);
    return 32'(value) & ((32'd1 << STAT_WIDTH) - 1);
  endfunction

  task automatic check_counters();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        int q = p * NUM_CLASSES + c;
        reg_check(counter_address(p, c, 0), wrap(model_rx_packets[q]), "received packets");
        reg_check(counter_address(p, c, 1), wrap(model_rx_bytes[q]),   "received bytes");
        reg_check(counter_address(p, c, 2), wrap(model_drops[q]),      "dropped packets");
      end
      reg_check(10'h200 + 10'(p * 4),     wrap(model_sent_packets[p]),  "sent packets");
      reg_check(10'h200 + 10'(p * 4 + 1), wrap(model_error_packets[p]), "error packets");
      reg_check(10'h200 + 10'(p * 4 + 2), wrap(model_sent_bytes[p]),    "sent bytes");
    end
  endtask

  task automatic check_defaults();
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_check(port_address(p), 32'h0000_8001, "port default");
      for (int c = 0; c < NUM_CLASSES; c++) reg_check(queue_address(p, c), 32'h0000_0020, "queue default");
    end
  endtask

  // Waits until every expected packet has left, apart from those that open
  // egress resets explain as lost.
  function automatic bit drained();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (rx_in_packet[p] || cut_tag[p] >= 0) return 1'b0;
      clear_used();
      for (int c = 0; c < NUM_CLASSES; c++)
        if (!losses_explained(p, p * NUM_CLASSES + c, queue_size(p * NUM_CLASSES + c))) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain();
    int idle_cycles = 0;
    wait (senders_busy == 0);
    while (idle_cycles < 400) begin
      @(posedge clk_in);
      idle_cycles = drained() ? idle_cycles + 1 : 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        lost_to_reset += queue_size(p * NUM_CLASSES + c);
        expected_head[p * NUM_CLASSES + c] = expected_tail[p * NUM_CLASSES + c];
      end
      open_resets[p] = 0;
    end
  endtask

  // resets of one domain, each asserted mid-traffic
  task automatic align_reset_edge();
    @(negedge clk_in);
    // The mode-2 receiver commits to a transfer one clk_in cycle ahead, so
    // resets are asserted just after a divided-clock edge.
    if (eg_clk_sel) while (!eg_phase) @(negedge clk_in);
  endtask

  // The egress side empties its FIFO two or three of its own edges after a
  // core reset, so a header loaded on the first two of them is cut as well.
  task automatic close_flush_lag();
    repeat (2) begin
      if (eg_clk_sel) do @(posedge clk_in); while (eg_phase);
      else            @(posedge clk_eg);
    end
    #0.01;
    for (int p = 0; p < NUM_PORTS; p++)
      if (flush_lag[p]) begin
        if (!rx_in_packet[p] && out_valid[p] && out_sop[p]) cut_tag[p] = tag_of(out_data[p*32 +: 32]);
        flush_lag[p] = 1'b0;
      end
  endtask

  task automatic reset_core(int cycles);
    align_reset_edge();
    if (verbose) $display("%t core reset", $time);
    core_resetting = 1'b1;
    core_epoch++;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (rx_in_packet[p])                  cut_tag[p] = rx_tag[p];
      else if (out_valid[p] && out_sop[p])  cut_tag[p] = tag_of(out_data[p*32 +: 32]);
      else                                  cut_tag[p] = -1;
      flush_lag[p]   = cut_tag[p] < 0;
      open_resets[p] = 0;
      for (int c = 0; c < NUM_CLASSES; c++) expected_head[p * NUM_CLASSES + c] = expected_tail[p * NUM_CLASSES + c];
    end
    for (int q = 0; q < QUEUES; q++) begin
      model_rx_packets[q] = 0;
      model_rx_bytes[q]   = 0;
      model_drops[q]      = 0;
    end
    fork
      close_flush_lag();
    join_none
    rst_in_n = 1'b0;
    repeat (cycles) @(negedge clk_in);
    rst_in_n = 1'b1;

    // senders hold their next word, so a transfer is offered in the first cycle
    for (int n = 0; ; n++) begin
      @(posedge clk_in);
      if (&in_ready) break;
      if (n == 2) fail("ingress not ready two cycles after core reset");
    end
    if (senders_busy != 0 && !(|(in_valid & in_ready))) fail("no word offered in the first cycle after core reset");
    core_resetting = 1'b0;
  endtask

  // model of an egress reset, at its assertion
  task automatic expect_egress_reset();
    if (verbose) $display("%t egress reset", $time);
    egress_resetting = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (rx_in_packet[p]) begin
        int tag = rx_tag[p];
        int q   = p * NUM_CLASSES + class_of(sent_header[tag]);
        if (tag != cut_tag[p]) begin
          if (queue_size(q) == 0 || queue_at(q, 0) != tag)
            fail($sformatf("port %0d packet %0d in flight at egress reset is not a queue head", p, tag));
          queue_pop(q);
        end
        rx_in_packet[p] = 1'b0;
        lost_to_reset++;
      end else if (cut_tag[p] < 0) begin
        if (open_resets[p] == OPEN_RESETS) fail($sformatf("port %0d has too many egress resets open", p));
        open_reset[p][open_resets[p]++] = $realtime;
      end
      cut_tag[p]             = -1;
      flush_lag[p]           = 1'b0;
      model_sent_packets[p]  = 0;
      model_error_packets[p] = 0;
      model_sent_bytes[p]    = 0;
    end
  endtask

  task automatic reset_egress(int cycles);
    align_reset_edge();
    expect_egress_reset();
    rst_eg_n = 1'b0;
    repeat (cycles) @(negedge clk_in);
    rst_eg_n = 1'b1;

    // receivers stay ready through the release
    repeat (12) @(posedge clk_in);
    egress_resetting = 1'b0;
  endtask

  task automatic reset_register(int cycles);
    logic [31:0] result;
    @(negedge clk_reg);
    rst_reg_n = 1'b0;

    // a read is offered during the reset and must complete once it ends
    fork
      reg_access(1'b0, queue_address(0, 0), '0, result);
      begin
        repeat (cycles) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    if (result !== 32'h20) fail($sformatf("first read after register reset gave %h", result));
    check_defaults();
  endtask

  // deficit round robin and strict priority on a backlog, as the scheduler
  // applies them after a core reset
  task automatic predict_order(int quantum [NUM_CLASSES], bit strict [NUM_CLASSES]);
    int position [NUM_CLASSES];
    int deficit [NUM_CLASSES];
    int current = 0;
    bit any;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      position[c] = 0;
      deficit[c]  = 0;
    end
    expected_head[ORDER] = expected_tail[ORDER];
    forever begin
      int pick = -1;
      any = 1'b0;
      for (int c = 0; c < NUM_CLASSES; c++) any |= position[c] < queue_size(c);
      if (!any) break;
      for (int c = 0; c < NUM_CLASSES; c++)
        if (strict[c] && position[c] < queue_size(c)) pick = c;
      if (pick >= 0) begin
        queue_push(ORDER, queue_at(pick, position[pick]++));
        continue;
      end
      for (int k = NUM_CLASSES - 1; k >= 0; k--) begin
        int c = (current + k) % NUM_CLASSES;
        if (position[c] < queue_size(c) && deficit[c] > 0) pick = c;
      end
      if (pick >= 0) begin
        int tag = queue_at(pick, position[pick]++);
        queue_push(ORDER, tag);
        current = pick;
        deficit[pick] = position[pick] == queue_size(pick) ? 0 : deficit[pick] - length_of(sent_header[tag]) - 1;
      end else begin
        for (int c = 0; c < NUM_CLASSES; c++)
          if (position[c] < queue_size(c) && !strict[c]) deficit[c] += quantum[c] == 0 ? 1 : quantum[c];
      end
    end
  endtask

  // The backlog fills the port's slots. Where they do not divide evenly, the
  // highest classes get one packet more.
  task automatic scheduler_case(int quantum [NUM_CLASSES], bit strict [NUM_CLASSES]);
    int start_delivered;
    int per_class = SLOTS / NUM_CLASSES;
    int extra = SLOTS % NUM_CLASSES;
    reset_core(4);
    reg_write_word(port_address(0), 32'h0000_8000);
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_write_word(queue_address(0, c), {23'd0, strict[c], 8'(quantum[c])});
    // let the copy reach the core before traffic
    repeat (20) @(posedge clk_reg);

    bad_percent = 0;
    start_delivered = delivered;
    for (int c = 0; c < NUM_CLASSES; c++) send_random(0, per_class + (c >= NUM_CLASSES - extra), 0, c);
    repeat (20) @(posedge clk_in);
    if (delivered != start_delivered) fail("a disabled port sent packets");
    predict_order(quantum, strict);
    order_check = 1'b1;
    reg_write_word(port_address(0), 32'h0000_8001);
    drain();
    if (queue_size(ORDER) != 0) fail("service order: packets missing");
    order_check = 1'b0;
  endtask

  // a port disabled and enabled again with no reset in between
  task automatic enable_case();
    int start_delivered;
    reg_write_word(port_address(0), 32'h0000_8000);
    repeat (20) @(posedge clk_reg);
    start_delivered = delivered;
    bad_percent = 0;
    send_random(0, 4, 0, -1);
    repeat (200) @(posedge clk_in);
    if (delivered != start_delivered) fail("port 0 sent packets while disabled");
    reg_write_word(port_address(0), 32'h0000_8001);
    drain();
  endtask

  // shaper: words leave at no more than rate/256 per egress clock
  task automatic shaper_case();
    longint start_cycles, start_bytes, words, limit;
    int rate = 64;
    reg_write_word(port_address(0), 32'h0000_0003 | 32'(rate) << 8);
    repeat (20) @(posedge clk_reg);
    stall_percent = 0;
    bad_percent   = 0;
    fork
      send_random(0, 40, 0, -1);
    join_none
    repeat (200) @(posedge clk_eg);
    start_cycles = eg_cycles;
    start_bytes  = model_sent_bytes[0];
    repeat (2000) @(posedge clk_eg);
    words = (model_sent_bytes[0] - start_bytes) / 4;
    limit = (eg_cycles - start_cycles) * rate / 256;
    $display("shaper: %0d words in %0d egress cycles at rate %0d/256", words, eg_cycles - start_cycles, rate);
    if (words > limit + 4 || words < limit / 2) fail($sformatf("shaper passed %0d words, limit %0d", words, limit));
    drain();
    reg_write_word(port_address(0), 32'h0000_8001);
    stall_percent = 20;
  endtask

  task automatic traffic(int per_port);
    for (int p = 0; p < NUM_PORTS; p++) begin
      automatic int port = p;
      fork
        send_random(port, per_port);
      join_none
    end
    #1;
  endtask

  // directed cases
  function automatic string describe(egress_word_t word);
    return $sformatf("data %h sop %0d eop %0d err %0d", word.data, word.sop, word.eop, word.err);
  endfunction

  // Core reset while the receiver holds payload word held_index of a packet
  // (mode 1). Out must come that word, the error word and then the packet sent
  // after the reset, whole.
  task automatic stalled_core_reset(int held_index);
    int           port = $urandom_range(NUM_PORTS - 1);
    int           taken = held_index + 1;
    int           old_tag, new_tag, new_length, wait_cycles;
    logic [31:0]  errors_before, errors_after, header, crc;
    egress_word_t expected [$];

    gap_percent = 0;
    reg_access(1'b0, 10'h201 + 10'(port * 4), '0, errors_before);
    captured.delete();
    directed_port = port;
    ready_limit   = taken;
    directed      = 1'b1;

    // the receiver takes the header and held_index payload words
    old_tag = next_tag;
    send_packet($urandom_range(NUM_PORTS - 1), port, $urandom_range(NUM_CLASSES - 1), SLOT_WORDS - 1, 0);
    for (wait_cycles = 0; captured.size() < taken; wait_cycles++) begin
      if (wait_cycles > 1000) fail("stalled core reset: the first packet did not leave");
      @(posedge clk_in);
    end
    if (captured[0] != {3'b100, sent_header[old_tag]}) fail({"stalled core reset: header ", describe(captured[0])});
    for (int i = 1; i < taken; i++)
      if (captured[i] != {3'b000, payload(old_tag, i - 1)})
        fail($sformatf("stalled core reset: word %0d is %s", i, describe(captured[i])));
    repeat (4) @(posedge clk_eg);
    if (!out_valid[port] || out_data[port*32 +: 32] != payload(old_tag, held_index))
      fail($sformatf("stalled core reset: payload word %0d is not presented", held_index));

    repeat (50) @(posedge clk_in);
    @(negedge clk_in);
    rst_in_n = 1'b0;
    repeat (10) @(negedge clk_in);
    rst_in_n = 1'b1;

    // a packet for the same port after the release, then the receiver is ready
    repeat (40) @(posedge clk_in);
    new_tag    = next_tag;
    new_length = 1 + $urandom_range(SLOT_WORDS - 2);
    fork
      send_packet($urandom_range(NUM_PORTS - 1), port, $urandom_range(NUM_CLASSES - 1), new_length, 0);
    join_none
    repeat (100) @(posedge clk_in);
    ready_limit = -1;

    expected.push_back({3'b000, payload(old_tag, held_index)});
    expected.push_back({3'b011, 32'd0});
    header = sent_header[new_tag];
    crc    = crc_word(32'hFFFFFFFF, header);
    expected.push_back({3'b100, header});
    for (int i = 0; i < new_length; i++) begin
      expected.push_back({3'b000, payload(new_tag, i)});
      crc = crc_word(crc, payload(new_tag, i));
    end
    expected.push_back({3'b010, ~crc});

    // the words after the hold, exactly
    for (wait_cycles = 0; wait_cycles < 1000 && captured.size() < taken + expected.size(); wait_cycles++)
      @(posedge clk_in);
    repeat (100) @(posedge clk_in);
    foreach (expected[k]) begin
      if (taken + k >= captured.size())
        fail($sformatf("stalled core reset: port %0d held payload word %0d; word %0d after the hold is missing, expected %s",
                       port, held_index, k, describe(expected[k])));
      if (captured[taken + k] != expected[k])
        fail($sformatf("stalled core reset: port %0d held payload word %0d; word %0d after the hold is %s, expected %s",
                       port, held_index, k, describe(captured[taken + k]), describe(expected[k])));
    end
    if (captured.size() != taken + expected.size())
      fail($sformatf("stalled core reset: %0d words after the new packet", captured.size() - taken - expected.size()));
    directed = 1'b0;

    reg_access(1'b0, 10'h201 + 10'(port * 4), '0, errors_after);
    if (errors_after != wrap(int'(errors_before) + 1))
      fail($sformatf("stalled core reset: TX_ERRORS[%0d] went from %0d to %0d", port, errors_before, errors_after));
    gap_percent = 20;
  endtask

  // Every domain is reset together, as at power-on, and the egress clock
  // source may change meanwhile. The model starts again from empty queues.
  task automatic restart(bit mode2);
    @(negedge clk_reg);
    rst_in_n  = 1'b0;
    rst_eg_n  = 1'b0;
    rst_reg_n = 1'b0;
    core_epoch++;
    for (int q = 0; q <= QUEUES; q++) expected_head[q] = expected_tail[q];
    for (int q = 0; q < QUEUES; q++) begin
      model_rx_packets[q] = 0;
      model_rx_bytes[q]   = 0;
      model_drops[q]      = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      model_sent_packets[p]  = 0;
      model_error_packets[p] = 0;
      model_sent_bytes[p]    = 0;
      cut_tag[p]             = -1;
      flush_lag[p]           = 1'b0;
      open_resets[p]         = 0;
      rx_in_packet[p]        = 1'b0;
    end
    repeat (3) @(posedge clk_reg);
    eg_clk_sel = mode2;
    repeat (3) @(posedge clk_reg);
    rst_in_n  = 1'b1;
    rst_eg_n  = 1'b1;
    rst_reg_n = 1'b1;
    repeat (10) @(posedge clk_reg);
  endtask

  task automatic check_port_counters(int port, int packets, int errors, int bytes, string name, inout int wrong);
    string       names [3] = '{"TX_PACKETS", "TX_ERRORS", "TX_BYTES"};
    int          values [3] = '{packets, errors, bytes};
    logic [31:0] result;
    for (int k = 0; k < 3; k++) begin
      reg_access(1'b0, 10'h200 + 10'(port * 4 + k), '0, result);
      if (result !== wrap(values[k])) begin
        $display("%s: %s[%0d] read %0d, expected %0d", name, names[k], port, result, values[k]);
        wrong++;
      end
    end
  endtask

  // Packet A (31 payload words) is held at the receiver through a core reset,
  // so it stays outside its queue until its error word has left. Packet B for
  // the same port arrives after the release and must stay queued. Then an
  // egress reset cuts A, after which B comes whole, or a second core reset
  // empties the queues, after which only A's held word and error word come.
  task automatic stall_then_reset(bit mode2, bit second_core_reset, output int wrong);
    int           port = $urandom_range(NUM_PORTS - 1);
    int           held_index = 2 + $urandom_range(3);
    int           taken = held_index + 1;
    int           first_tag, second_tag, second_length, wait_cycles, idle_cycles, size, cycles;
    logic [31:0]  header, crc;
    egress_word_t expected [$];
    string        name, form;

    restart(mode2);
    wrong       = 0;
    gap_percent = 0;
    bad_percent = 0;
    captured.delete();
    directed_port = port;
    ready_limit   = taken;
    directed      = 1'b1;
    form = second_core_reset ? "second core reset" : "egress reset";
    name = $sformatf("mode %0d, %s: port %0d held payload word %0d", mode2 ? 2 : 1, form, port, held_index);
    situation = name;

    // A, of which the receiver takes the header and held_index payload words
    first_tag = next_tag;
    send_packet($urandom_range(NUM_PORTS - 1), port, $urandom_range(NUM_CLASSES - 1), SLOT_WORDS - 1, 0);
    for (wait_cycles = 0; captured.size() < taken; wait_cycles++) begin
      if (wait_cycles > 1000) fail("the first packet did not leave");
      @(posedge clk_in);
    end
    if (captured[0] != {3'b100, sent_header[first_tag]}) fail({"first word ", describe(captured[0])});

    // core reset 50 cycles into the hold
    repeat (50) @(posedge clk_in);
    @(negedge clk_in);
    rst_in_n = 1'b0;
    repeat (10) @(negedge clk_in);
    rst_in_n = 1'b1;

    // B, 40 cycles after the release
    repeat (40) @(posedge clk_in);
    second_tag    = next_tag;
    second_length = 1 + $urandom_range(6);
    fork
      send_packet($urandom_range(NUM_PORTS - 1), port, $urandom_range(NUM_CLASSES - 1), second_length, 0);
    join_none

    // The second reset comes 100 cycles later. A second core reset comes
    // just after out_ready rises, while the error word still waits, so that
    // the egress side could send for the two or three edges that its flush
    // lags. An egress reset is followed by the receiver 40 cycles later.
    repeat (100) @(posedge clk_in);
    if (second_core_reset) begin
      ready_limit = -1;
      wait (out_ready[port]);
      #0.1;
      rst_in_n = 1'b0;
      repeat (10) @(negedge clk_in);
      rst_in_n = 1'b1;
    end else begin
      align_reset_edge();
      cycles   = $urandom_range(2, 20);
      rst_eg_n = 1'b0;
      if (mode2) repeat (2 * cycles) @(negedge clk_in);
      else       repeat (cycles) @(negedge clk_eg);
      rst_eg_n = 1'b1;
      repeat (40) @(posedge clk_in);
      ready_limit = -1;
    end

    for (wait_cycles = 0, idle_cycles = 0; idle_cycles < 300 && wait_cycles < 5000; wait_cycles++) begin
      size = captured.size();
      @(posedge clk_in);
      idle_cycles = captured.size() == size ? idle_cycles + 1 : 0;
    end

    if (second_core_reset) begin
      expected.push_back({3'b000, payload(first_tag, held_index)});
      expected.push_back({3'b011, 32'd0});
    end else begin
      header = sent_header[second_tag];
      crc    = crc_word(32'hFFFFFFFF, header);
      expected.push_back({3'b100, header});
      for (int i = 0; i < second_length; i++) begin
        expected.push_back({3'b000, payload(second_tag, i)});
        crc = crc_word(crc, payload(second_tag, i));
      end
      expected.push_back({3'b010, ~crc});
    end

    // the words after the hold, exactly
    foreach (expected[k])
      if (taken + k >= captured.size() || captured[taken + k] != expected[k]) begin
        $display("%s: word %0d after the hold is %s, expected %s", name, k,
                 taken + k < captured.size() ? describe(captured[taken + k]) : "missing", describe(expected[k]));
        wrong++;
        break;
      end
    if (wrong == 0 && captured.size() > taken + expected.size()) begin
      $display("%s: %0d words more than expected, the first %s", name, captured.size() - taken - expected.size(),
               describe(captured[taken + expected.size()]));
      wrong++;
    end
    directed = 1'b0;

    // an egress reset clears the port counters, so they count B alone
    if (second_core_reset)
      check_port_counters(port, 0, 1, 4 * (taken + 2), name, wrong);
    else
      check_port_counters(port, 1, 0, 4 * (second_length + 2), name, wrong);
    situation   = "";
    gap_percent = 20;
    bad_percent = 10;
  endtask

  // A STATUS read requested at delay_ns from now, held until acknowledged
  task automatic status_read(real delay_ns, output logic [31:0] result);
    int wait_cycles = 0;
    #(delay_ns);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 10'h3F0;
    do begin
      @(posedge clk_reg);
      if (++wait_cycles > 500) fail("no ack for STATUS");
    end while (!reg_ack);
    result = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  // The core or the egress domain is held in reset while a register reset of
  // part of a cycle, or of one to six cycles, comes and goes. A STATUS read
  // requested during that reset, or in the first cycle after it, must show the
  // held domain in reset. The odd divisors keep every event off the clock edges.
  task automatic status_reads(output int wrong, output int tried);
    wrong = 0;
    tried = 0;
    for (int held = 0; held < 2; held++)
      for (int cycles = 0; cycles <= 6; cycles++)
        for (int after = 0; after < 2; after++) begin
          real         start_ns, width_ns;
          logic [31:0] expected, result;
          string       name, domain, moment;
          expected = held == 0 ? 32'h2 : 32'h1;
          domain   = held == 0 ? "core" : "egress";
          moment   = after ? "in the first cycle after it" : "during it";
          width_ns = cycles == 0 ? reg_period * (0.05 + 0.9 * real'($urandom_range(1000)) / 1013.0)
                                 : cycles * reg_period;
          start_ns = reg_period * (0.03 + 0.94 * real'($urandom_range(1000)) / 1009.0);
          name = $sformatf("mode %0d, %s held in reset, register reset of %0.2f clk_reg cycles, STATUS read requested %s",
                           eg_clk_sel ? 2 : 1, domain, width_ns / reg_period, moment);

          // the held reset, seen by the register domain
          align_reset_edge();
          if (held == 0) rst_in_n = 1'b0;
          else           rst_eg_n = 1'b0;
          repeat (6) @(posedge clk_reg);
          reg_check(10'h3F0, expected, {domain, " held in reset"});

          // register reset, with the read inside it or right after it
          @(negedge clk_reg);
          #(start_ns);
          fork
            begin
              rst_reg_n = 1'b0;
              #(width_ns);
              rst_reg_n = 1'b1;
            end
            if (!after) status_read(width_ns / 2.0, result);
          join
          if (after) begin
            @(negedge clk_reg);
            status_read(0.0, result);
          end
          tried++;
          if (result !== expected) begin
            $display("%s: read %h, expected %h", name, result, expected);
            wrong++;
          end

          // both domains out of reset again
          @(negedge clk_in);
          rst_in_n = 1'b1;
          rst_eg_n = 1'b1;
          repeat (10) @(posedge clk_reg);
          reg_check(10'h3F0, 32'h3, "both domains out of reset");
        end
  endtask

  // Egress resets shorter than an egress cycle, in traffic on every port. The
  // assertion steps through the clk_in cycle in tenths and the width through
  // the egress cycle in fifths. The small extra offset keeps every edge of the
  // reset off the clock edges.
  bit sweeping = 1'b0;

  task automatic sweep_short_egress_resets();
    sweeping = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      automatic int port = p;
      fork
        while (sweeping) send_random(port, 1);
      join_none
    end
    for (int phase = 0; phase < 10; phase++)
      for (int part = 0; part < 5; part++) begin
        real offset_ns = 0.1 * phase * period_ns + 0.013;
        real width_ns  = (0.1 + 0.2 * part) * eg_period;
        repeat ($urandom_range(20, 60)) @(posedge clk_in);
        situation = $sformatf("after an egress reset of %0.2f ns at %0.2f ns past a clk_in edge, clk_in %0.2f ns, clk_eg %0.2f ns",
                              width_ns, offset_ns, period_ns, eg_period);
        @(posedge clk_in);
        #(offset_ns);
        expect_egress_reset();
        rst_eg_n = 1'b0;
        #(width_ns);
        rst_eg_n = 1'b1;
        repeat (12) @(posedge clk_in);
        egress_resetting = 1'b0;
      end
    sweeping = 1'b0;
    drain();
    check_counters();
    situation = "";
  endtask

  // Each egress reset comes while port 0 streams a long packet. A slot lost
  // in any of them would stop the port after SLOTS of them.
  task automatic streaming_egress_resets();
    int start_delivered, wait_cycles;
    bad_percent = 0;
    for (int n = 0; n < 20; n++) begin
      send_packet(n % NUM_PORTS, 0, $urandom_range(NUM_CLASSES - 1), SLOT_WORDS - 1 - $urandom_range(8), 0);
      for (wait_cycles = 0; !(rx_in_packet[0] && rx_length[0] >= 20 && rx_index[0] < 6); wait_cycles++) begin
        if (wait_cycles > 2000) fail("egress resets: port 0 sends no long packet");
        @(posedge clk_in);
      end
      reset_egress($urandom_range(2, 8));
    end
    drain();
    start_delivered = delivered_port[0];
    fork
      for (int n = 0; n < SLOTS + 4; n++)
        send_packet(n % NUM_PORTS, 0, $urandom_range(NUM_CLASSES - 1), 1 + $urandom_range(SLOT_WORDS - 2), 0);
    join_none
    for (wait_cycles = 0; delivered_port[0] < start_delivered + SLOTS + 4; wait_cycles++) begin
      if (wait_cycles > 40000)
        fail($sformatf("port 0 sent %0d of %0d packets after 20 egress resets", delivered_port[0] - start_delivered,
                       SLOTS + 4));
      @(posedge clk_in);
    end
    drain();
    check_counters();
  endtask

  int reg_acks = 0;
  always @(posedge clk_reg) if (reg_ack) reg_acks++;

  // A register reset asserted at a random time, for reset_ns, or for a random
  // part of one clk_reg cycle when reset_ns is 0.
  task automatic short_register_reset(real reset_ns);
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    #(reset_ns > 0.0 ? reset_ns : reg_period * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
    rst_reg_n = 1'b1;
  endtask

  // A counter read is dropped in a register reset while it waits for the
  // counter's domain. The next read, of another counter, must return its own.
  task automatic abandoned_reads(bit core_side, int count, real reset_ns);
    real   target_ns = core_side ? period_ns : eg_clk_sel ? 2.0 * period_ns : eg_nominal;
    real   window_ns = 2.0 * reg_nominal + 2.0 * target_ns;
    int    tried = 0, wrong = 0;
    string side = core_side ? "core" : "egress";
    for (int n = 0; n < count; n++) begin
      int          port = $urandom_range(NUM_PORTS - 1);
      int          other = (port + 1) % NUM_PORTS;
      int          acks;
      logic [9:0]  first, second;
      logic [31:0] first_value, second_value, result;
      string       name;
      if (core_side) begin
        first        = counter_address(port, 0, 0);
        second       = counter_address(other, 0, 1);
        first_value  = wrap(model_rx_packets[port * NUM_CLASSES]);
        second_value = wrap(model_rx_bytes[other * NUM_CLASSES]);
        name         = $sformatf("RX_BYTES[%0d][0] after RX_PACKETS[%0d][0]", other, port);
      end else begin
        first        = 10'h200 + 10'(port * 4);
        second       = 10'h202 + 10'(other * 4);
        first_value  = wrap(model_sent_packets[port]);
        second_value = wrap(model_sent_bytes[other]);
        name         = $sformatf("TX_BYTES[%0d] after TX_PACKETS[%0d]", other, port);
      end
      if (first_value == second_value) fail({"abandoned read: equal counters for ", name});

      @(negedge clk_reg);
      acks      = reg_acks;
      reg_req   = 1'b1;
      reg_write = 1'b0;
      reg_addr  = first;
      #(window_ns * real'($urandom_range(1000)) / 1000.0);
      short_register_reset(reset_ns);
      // a read answered before the reset abandons nothing
      if (reg_acks != acks) continue;

      tried++;
      reg_access(1'b0, second, '0, result);
      if (result !== second_value) begin
        wrong++;
        $display("abandoned read: %s read %h, expected %h (the abandoned read's counter holds %h)",
                 name, result, second_value, first_value);
      end
      repeat ($urandom_range(4, 20)) @(posedge clk_reg);
    end
    $display("abandoned reads on the %s side: %0d of %0d second reads wrong", side, wrong, tried);
    if (wrong != 0) fail($sformatf("abandoned reads on the %s side: %0d of %0d second reads returned another counter",
                                   side, wrong, tried));
    if (tried < count / 2) fail($sformatf("abandoned reads on the %s side: only %0d of %0d reads were abandoned",
                                          side, tried, count));
  endtask

  // A configuration write in the first cycle after a short register reset
  // must take effect: the port stops, and sends again once enabled.
  task automatic write_after_register_reset(real reset_ns);
    int          port = $urandom_range(NUM_PORTS - 1);
    int          held;
    logic [31:0] value = 32'h0000_1002 | 32'($urandom_range(255)) << 8;
    #(reg_period * real'($urandom_range(1000)) / 1000.0);
    short_register_reset(reset_ns);
    reg_write_word(port_address(port), value);
    reg_check(port_address(port), value & 32'hFF03, "port config after register reset");

    repeat (20) @(posedge clk_reg);
    repeat (20) @(posedge clk_in);
    held = delivered_port[port];
    bad_percent = 0;
    send_random($urandom_range(NUM_PORTS - 1), 2, port, -1);
    repeat (400) @(posedge clk_in);
    if (delivered_port[port] != held)
      fail($sformatf("port %0d sent packets after a write that disabled it, issued right after a register reset", port));
    reg_write_word(port_address(port), 32'h0000_8001);
    drain();
  endtask

  // A reset of 3 ns and a second one of 0.9 ns, started at one of points
  // steps from from_ns after the first, then a packet for port 2 with one
  // payload word, offered as the second ends. Each point begins with a
  // restart and every receiver ready, and only that packet may leave, whole.
  // The resets are core or egress resets.
  task automatic second_reset_sweep(bit mode2, bit egress, real from_ns, real step_ns, int points,
                                    inout int wrong, inout int tried);
    int    port = 2 % NUM_PORTS;
    string domain = egress ? "egress" : "core";
    for (int point = 0; point < points; point++) begin
      real          start_ns = from_ns + point * step_ns;
      int           tag, wait_cycles, idle_cycles, size;
      logic [31:0]  crc;
      egress_word_t expected [3];
      realtime      first;
      string        name, seen;

      restart(mode2);
      gap_percent = 0;
      captured.delete();
      other_words    = 0;
      directed_port  = port;
      ready_limit    = -1;
      others_counted = 1'b1;
      directed       = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) rx_ready[p] = 1'b1;
      repeat (60) @(posedge clk_in);

      // Both resets start 0.4 ns after a clk_in edge at a fixed phase of the
      // egress clock, so that no reset edge meets a clock edge.
      if (mode2) align_reset_edge();
      else       @(posedge clk_eg);
      @(posedge clk_in);
      #0.4;
      first     = $realtime;
      name      = $sformatf("mode %0d, second %s reset %0.2f ns after the first", mode2 ? 2 : 1, domain, start_ns);
      situation = name;
      if (egress) rst_eg_n = 1'b0;
      else        rst_in_n = 1'b0;
      #3.0;
      rst_in_n = 1'b1;
      rst_eg_n = 1'b1;
      #(first + start_ns - $realtime);
      if (egress) rst_eg_n = 1'b0;
      else        rst_in_n = 1'b0;
      #0.9;
      rst_in_n = 1'b1;
      rst_eg_n = 1'b1;

      // the packet, offered at once, then 60 clk_in cycles with no word
      tag = next_tag;
      send_packet($urandom_range(NUM_PORTS - 1), port, $urandom_range(NUM_CLASSES - 1), 1, 0);
      for (wait_cycles = 0, idle_cycles = 0; idle_cycles < 60 && wait_cycles < 400; wait_cycles++) begin
        size = captured.size();
        @(posedge clk_in);
        idle_cycles = captured.size() == size && captured.size() >= 3 ? idle_cycles + 1 : 0;
      end

      crc         = crc_word(crc_word(32'hFFFFFFFF, sent_header[tag]), payload(tag, 0));
      expected[0] = {3'b100, sent_header[tag]};
      expected[1] = {3'b000, payload(tag, 0)};
      expected[2] = {3'b010, ~crc};
      tried++;
      if (captured.size() != 3 || captured[0] != expected[0] || captured[1] != expected[1] ||
          captured[2] != expected[2] || other_words != 0) begin
        seen = "";
        foreach (captured[k]) if (k < 4) seen = {seen, k == 0 ? "" : "; ", describe(captured[k])};
        $display("%s, first reset at %0.1f ns: port %0d sent %0d words (%s) and the other ports %0d, expected %s",
                 name, first, port, captured.size(), seen, other_words, $sformatf("packet %0d alone", tag));
        wrong++;
      end
      directed       = 1'b0;
      others_counted = 1'b0;
    end
    situation   = "";
    gap_percent = 20;
  endtask

  // The egress domain is held in reset for 200 clk_reg cycles, and offset
  // cycles into it a QUEUE_CFG and then a PORT_CTRL write are offered, while
  // every port carries traffic. A write may wait for one copy, about three
  // cycles of clk_in and of clk_reg, and takes its own two clk_reg cycles, so
  // about seven clk_reg cycles at the listed clocks. We allow ten. After the
  // reset both registers must read back, and the shaper rate written to
  // PORT_CTRL must hold the port to that rate.
  localparam int WRITE_CYCLES = 10;
  int longest_write = 0;

  function automatic int port_backlog(int port);
    int count = 0;
    for (int c = 0; c < NUM_CLASSES; c++) count += queue_size(port * NUM_CLASSES + c);
    return count;
  endfunction

  task automatic write_in_egress_reset(int offset, inout int wrong);
    int          port;
    int          class_index = $urandom_range(NUM_CLASSES - 1);
    int          rate = 8 + $urandom_range(16);
    int          queue_cycles, port_cycles, queued = 0;
    bit          queue_in_reset, port_in_reset;
    logic [31:0] queue_value = $urandom;
    logic [31:0] port_value = 32'h0000_0003 | 32'(rate) << 8;
    longint      start_cycles, start_bytes, words, limit;
    string       name;

    align_reset_edge();
    expect_egress_reset();
    rst_eg_n = 1'b0;
    fork
      begin
        repeat (200) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_eg_n = 1'b1;
      end
      begin
        // the shaper is tried on the port with the longest backlog
        repeat (offset) @(posedge clk_reg);
        port = $urandom_range(NUM_PORTS - 1);
        for (int p = 0; p < NUM_PORTS; p++) if (port_backlog(p) > port_backlog(port)) port = p;
        name = $sformatf("mode %0d, writes %0d clk_reg cycles into an egress reset, port %0d", eg_clk_sel ? 2 : 1,
                         offset, port);
        situation = name;
        reg_write_word(queue_address(port, class_index), queue_value);
        queue_cycles   = access_cycles;
        queue_in_reset = !rst_eg_n;
        reg_write_word(port_address(port), port_value);
        port_cycles   = access_cycles;
        port_in_reset = !rst_eg_n;
      end
    join
    longest_write = queue_cycles > longest_write ? queue_cycles : longest_write;
    longest_write = port_cycles > longest_write ? port_cycles : longest_write;
    if (queue_cycles > WRITE_CYCLES || !queue_in_reset || port_cycles > WRITE_CYCLES || !port_in_reset) begin
      $display("%s: QUEUE_CFG acknowledged after %0d clk_reg cycles%s, PORT_CTRL after %0d%s (bound %0d)", name,
               queue_cycles, queue_in_reset ? "" : " with the reset over", port_cycles,
               port_in_reset ? "" : " with the reset over", WRITE_CYCLES);
      wrong++;
    end
    repeat (12) @(posedge clk_in);
    egress_resetting = 1'b0;

    reg_check(queue_address(port, class_index), queue_value & 32'h13F, {name, ": QUEUE_CFG"});
    reg_check(port_address(port), port_value & 32'hFF03, {name, ": PORT_CTRL"});

    // the shaper, once a copy has brought the rate, over 128 egress cycles
    repeat (10) @(posedge clk_reg);
    queued       = port_backlog(port);
    start_cycles = eg_clk_sel ? in_cycles / 2 : eg_cycles;
    start_bytes  = model_sent_bytes[port];
    if (eg_clk_sel) repeat (256) @(posedge clk_in);
    else            repeat (128) @(posedge clk_eg);
    words = (model_sent_bytes[port] - start_bytes) / 4;
    limit = ((eg_clk_sel ? in_cycles / 2 : eg_cycles) - start_cycles) * rate / 256 + 4;
    if (queued < 2 || words > limit) begin
      $display("%s: %0d words left at rate %0d/256 in 128 egress cycles, at most %0d allowed, %0d packets queued",
               name, words, rate, limit, queued);
      wrong++;
    end

    reg_write_word(queue_address(port, class_index), 32'h20);
    reg_write_word(port_address(port), 32'h8001);
    situation = "";
  endtask

  // counter reads abandoned on both sides, then writes after a register reset
  task automatic read_abandon_case(real reset_ns);
    bad_percent = 0;
    for (int p = 0; p < NUM_PORTS; p++) send_random(p, 2 + p, p, 0);
    drain();
    check_counters();
    abandoned_reads(1'b0, 60, reset_ns);
    abandoned_reads(1'b1, 60, reset_ns);
    if (reset_ns > 0.0) abandoned_reads(1'b1, 60, 0.0);
    for (int n = 0; n < 4; n++) write_after_register_reset(reset_ns);
    check_counters();
  endtask

  // runs
  initial begin
    longint start;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    drift = test == "reset_core" || test == "reset_egress" || test == "reset_register";
    eg_clk_sel = test == "mode2_resets" || test == "read_abandon" || test == "write_in_egress_reset";

    // a falling edge, so that flops with asynchronous reset see it
    #1;
    rst_in_n  = 1'b0;
    rst_eg_n  = 1'b0;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    judged = 1'b1;
    repeat (3) @(posedge clk_reg);
    rst_in_n  = 1'b1;
    rst_eg_n  = 1'b1;
    rst_reg_n = 1'b1;
    repeat (10) @(posedge clk_reg);
    reg_check(10'h3F0, 32'h3, "status");
    start = in_cycles;

    case (test)
      "traffic": begin
        traffic(NUM_PORTS > 1 ? 150 : 300);
        drain();
        $display("FIGURE cycles %0d", in_cycles - start);
        check_counters();
      end

      "registers": begin
        int quantum [NUM_CLASSES];
        bit strict [NUM_CLASSES];
        logic [31:0] value;
        logic [9:0] unmapped [$];
        check_defaults();

        // addresses next to the implemented ones read 0 and ignore writes
        unmapped.push_back(10'h3FF);
        unmapped.push_back(10'h3F1);
        unmapped.push_back(10'h103);
        unmapped.push_back(10'h203);
        if (NUM_PORTS < 8) begin
          unmapped.push_back(port_address(NUM_PORTS));
          unmapped.push_back(queue_address(NUM_PORTS, 0));
          unmapped.push_back(10'h100 + 10'(32 * NUM_PORTS));
          unmapped.push_back(10'h200 + 10'(4 * NUM_PORTS));
        end
        if (NUM_CLASSES < 8) begin
          unmapped.push_back(queue_address(0, NUM_CLASSES));
          unmapped.push_back(10'h100 + 10'(4 * NUM_CLASSES));
        end
        if (NUM_CLASSES <= 8) begin
          unmapped.push_back(10'h080);
          unmapped.push_back(10'h300);
        end else begin
          unmapped.push_back(10'h088);
          unmapped.push_back(10'h303);
          unmapped.push_back(10'h320);
          if (NUM_PORTS < 8) begin
            unmapped.push_back(queue_address(NUM_PORTS, 8));
            unmapped.push_back(counter_address(NUM_PORTS, 8, 0));
          end
        end
        foreach (unmapped[i]) begin
          reg_write_word(unmapped[i], 32'hFFFF_FFFF);
          reg_check(unmapped[i], 32'h0, "unmapped");
        end
        check_defaults();
        for (int p = 0; p < NUM_PORTS; p++)
          for (int c = 0; c < NUM_CLASSES; c++) begin
            value = $urandom;
            reg_write_word(queue_address(p, c), value);
            reg_check(queue_address(p, c), value & 32'h13F, "queue config");
          end
        value = $urandom;
        reg_write_word(port_address(NUM_PORTS - 1), value);
        reg_check(port_address(NUM_PORTS - 1), value & 32'hFF03, "port config");
        reg_write_word(port_address(NUM_PORTS - 1), 32'h0000_8001);

        for (int c = 0; c < NUM_CLASSES; c++) begin
          quantum[c] = 8 + 4 * c;
          strict[c]  = 1'b0;
        end
        scheduler_case(quantum, strict);
        for (int c = 0; c < NUM_CLASSES; c++) quantum[c] = 1 + $urandom_range(40);
        scheduler_case(quantum, strict);
        strict[NUM_CLASSES - 1] = 1'b1;
        quantum[0] = 0;
        scheduler_case(quantum, strict);
        for (int c = 0; c < NUM_CLASSES; c++) reg_write_word(queue_address(0, c), 32'h20);
        enable_case();
        shaper_case();
        bad_percent = 10;
        traffic(60);
        drain();
        check_counters();
      end

      // reset_core and mode2_resets begin with traffic and no reset, on
      // drifting clocks and in mode 2, and reset_egress ends with egress
      // resets while port 0 streams.
      "reset_core", "reset_egress", "reset_register", "mode2_resets": begin
        if (test == "reset_core" || test == "mode2_resets") begin
          traffic(NUM_PORTS > 1 ? 120 : 240);
          drain();
          check_counters();
        end
        traffic(NUM_PORTS > 1 ? 120 : 240);
        for (int n = 0; n < 3; n++) begin
          repeat ($urandom_range(800, 2000)) @(posedge clk_in);
          if (test == "reset_register") begin
            int held;
            reg_write_word(port_address(0), 32'h0000_4002);
            reg_write_word(queue_address(0, 0), 32'h0000_0105);
            // the packet in flight may still finish, then port 0 must stay quiet
            repeat (400) @(posedge clk_eg);
            held = delivered_port[0];
            repeat (200) @(posedge clk_in);
            if (delivered_port[0] != held) fail("port 0 sent packets while disabled");
            reset_register($urandom_range(3, 10));
          end else if (test == "reset_egress" || (test == "mode2_resets" && n != 1)) begin
            reset_egress($urandom_range(2, 20));
          end else begin
            reset_core($urandom_range(2, 20));
          end
        end
        drain();
        check_counters();
        if (test == "reset_egress") streaming_egress_resets();
      end

      // Mode 2 at the listed clocks, where clk_eg is not used, then mode 1
      // with clk_reg at a quarter of its listed period, which turns the listed
      // 32 and 12.8 ns into clk_eg at 32 ns and clk_reg at 3.2 ns.
      "read_abandon": begin
        read_abandon_case(0.0);
        reg_nominal = reg_nominal / 4.0;
        reg_period  = reg_nominal;
        restart(1'b0);
        read_abandon_case(16.0 * reg_nominal);
      end

      // core resets while the receiver holds a packet, alone and then with a
      // queued packet behind it
      "stall_queued": begin
        int wrong, cases = 0;
        stalled_core_reset(3);
        stalled_core_reset(SLOT_WORDS - 2);
        for (int mode2 = 0; mode2 < 2; mode2++)
          for (int second = 0; second < 2; second++) begin
            stall_then_reset(mode2, second, wrong);
            cases += wrong != 0;
          end
        if (cases != 0) fail($sformatf("%0d of 4 cases sent other words than their packets allow", cases));
      end

      "status_reads": begin
        int wrong, tried, total_wrong = 0, total_tried = 0;
        for (int mode2 = 0; mode2 < 2; mode2++) begin
          restart(mode2);
          status_reads(wrong, tried);
          total_wrong += wrong;
          total_tried += tried;
        end
        if (total_wrong != 0) fail($sformatf("%0d of %0d STATUS reads wrong", total_wrong, total_tried));
      end

      // The second sweep scales the egress and core periods to 23/60, which
      // turns the listed 18 and 5.4 ns into 6.9 and 2.07 ns.
      "short_egress_resets": begin
        sweep_short_egress_resets();
        period_ns  = period_ns * 23.0 / 60.0;
        eg_nominal = eg_nominal * 23.0 / 60.0;
        eg_period  = eg_nominal;
        sweep_short_egress_resets();
      end

      // Mode 2 at the listed clk_in, then mode 1 on the listed clk_eg (25.6
      // ns). A flush ends about five egress and four clk_in cycles after its
      // reset. The second core reset steps in eighths of a clk_in cycle from
      // 3.5 egress cycles after the first to one clk_in cycle past that end.
      // The egress side's flush after an egress reset ends later, by the
      // egress reset's own synchronizer, and the second egress reset steps in
      // eighths of an egress cycle from 6.5 to 8.5 egress cycles after the
      // first.
      "second_core_reset": begin
        int  wrong = 0, tried = 0;
        real egress_ns, from_ns, to_ns;
        for (int mode2 = 1; mode2 >= 0; mode2--) begin
          egress_ns = mode2 ? 2.0 * period_ns : eg_nominal;
          from_ns   = 3.5 * egress_ns;
          to_ns     = 5.0 * egress_ns + 5.0 * period_ns;
          second_reset_sweep(mode2, 1'b0, from_ns, period_ns / 8.0, int'((to_ns - from_ns) * 8.0 / period_ns),
                             wrong, tried);
          second_reset_sweep(mode2, 1'b1, 6.5 * egress_ns, egress_ns / 8.0, 16, wrong, tried);
        end
        $display("second resets: %0d of %0d points wrong", wrong, tried);
        if (wrong != 0) fail($sformatf("%0d of %0d points lost the packet accepted after the last reset or sent others",
                                       wrong, tried));
      end

      "write_in_egress_reset": begin
        int wrong = 0, tried = 0;
        sweeping = 1'b1;
        for (int p = 0; p < NUM_PORTS; p++) begin
          automatic int port = p;
          fork
            while (sweeping) send_random(port, 1);
          join_none
        end
        for (int offset = 10; offset <= 30; offset++) begin
          write_in_egress_reset(offset, wrong);
          tried++;
        end
        sweeping = 1'b0;
        drain();
        check_counters();
        $display("writes in egress resets: %0d of %0d cases wrong, longest acknowledge %0d clk_reg cycles", wrong, tried,
                 longest_write);
        if (wrong != 0) fail($sformatf("%0d of %0d cases of writes in an egress reset wrong", wrong, tried));
      end

      default: fail({"unknown test ", test});
    endcase

    $display("delivered %0d, dropped at ingress %0d, lost to egress reset %0d, cut by core reset %0d",
             delivered, dropped_sent, lost_to_reset, cut_packets);
    passed = 1'b1;
    $finish;
  end

  // printed from a final block so that it stays the last line
  final if (passed) $display("BENCH PASS");
endmodule
