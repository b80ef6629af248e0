// Core slice of one egress port
//
// The slice owns the port's packet-data banks, its descriptor SRAM, one queue
// per traffic class and the scheduler. Ingress ports win its write channel one
// packet at a time, fill a fixed-size slot and commit a descriptor to the tail
// of the class ring. The scheduler picks a queue by strict priority or deficit
// round robin and streams the packet's words into the egress FIFO. It takes the
// next packet only once the FIFO has drained, so at most one packet of the port
// is outside the queues.

module pktbuf_port #(
  parameter int NUM_PORTS   = 4,
  parameter int NUM_CLASSES = 8,
  parameter int DATA_BANKS  = 2,
  parameter int SLOT_WORDS  = 32,
  parameter int FIFO_DEPTH   = 8,
  parameter int QUANTUM_BITS = 6,
  parameter int STAT_WIDTH   = 16,
  localparam int OWNER_BITS   = NUM_PORTS > 1 ? $clog2(NUM_PORTS) : 1,
  localparam int CLASS_BITS   = NUM_CLASSES > 1 ? $clog2(NUM_CLASSES) : 1,
  localparam int OFFSET_BITS  = $clog2(SLOT_WORDS),
  localparam int BANK_BITS    = $clog2(DATA_BANKS),
  localparam int ADDRESS_BITS = 8 + BANK_BITS,
  localparam int SLOTS        = DATA_BANKS * 256 / SLOT_WORDS,
  localparam int SLOT_BITS    = $clog2(SLOTS),
  localparam int RING_BITS    = 8 - $clog2(NUM_CLASSES),
  localparam int COUNT_BITS   = SLOT_BITS + 1,
  localparam int DEFICIT_BITS = (QUANTUM_BITS > OFFSET_BITS ? QUANTUM_BITS : OFFSET_BITS) + 1,
  localparam int FIFO_BITS    = $clog2(FIFO_DEPTH)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              flush_n,

  input  logic [NUM_PORTS-1:0]              request,
  output logic [NUM_PORTS-1:0]              grant,
  input  logic [NUM_PORTS-1:0]              write_valid,
  input  logic [NUM_PORTS*OFFSET_BITS-1:0]  write_offset,
  input  logic [NUM_PORTS*32-1:0]           write_data,
  input  logic [NUM_PORTS-1:0]              commit_valid,
  input  logic [NUM_PORTS-1:0]              commit_good,
  input  logic [NUM_PORTS*CLASS_BITS-1:0]   commit_class,
  input  logic [NUM_PORTS*8-1:0]            commit_length,

  input  logic                              port_enable,
  input  logic [NUM_CLASSES*QUANTUM_BITS-1:0] quantum,
  input  logic [NUM_CLASSES-1:0]            strict,

  output logic                              fifo_push,
  output logic [33:0]                       fifo_data,
  input  logic [FIFO_BITS:0]                fifo_used,

  output logic [NUM_CLASSES*STAT_WIDTH-1:0] rx_packets,
  output logic [NUM_CLASSES*STAT_WIDTH-1:0] rx_bytes,
  output logic [NUM_CLASSES*STAT_WIDTH-1:0] drops
);
  // write channel and slot allocation
  logic                  busy;
  logic [OWNER_BITS-1:0] owner, last_owner, grant_index;
  logic [SLOT_BITS-1:0]  slot, free_index;
  logic [SLOTS-1:0]      free_slots;
  logic                  any_free, any_request, grant_fire;

  always_comb begin
    free_index = '0;
    any_free   = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (free_slots[s]) begin
        free_index = SLOT_BITS'(s);
        any_free   = 1'b1;
      end
  end

  always_comb begin
    grant_index = last_owner;
    any_request = 1'b0;
    for (int k = NUM_PORTS; k >= 1; k--)
      if (request[(int'(last_owner) + k) & (NUM_PORTS - 1)]) begin
        grant_index = OWNER_BITS'((int'(last_owner) + k) & (NUM_PORTS - 1));
        any_request = 1'b1;
      end
  end

  assign grant_fire = !busy && any_free && any_request;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_grant
    assign grant[i] = grant_fire && grant_index == OWNER_BITS'(i);
  end

  // owner's write and commit
  logic                    write_now, commit_now, commit_ok, enqueue;
  logic [OFFSET_BITS-1:0]  offset;
  logic [31:0]             word;
  logic [CLASS_BITS-1:0]   commit_queue;
  logic [7:0]              length;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [BANK_BITS:0]      write_bank;

  assign write_now     = busy && write_valid[owner];
  assign offset        = write_offset[owner*OFFSET_BITS +: OFFSET_BITS];
  assign word          = write_data[owner*32 +: 32];
  assign commit_now    = busy && commit_valid[owner];
  assign commit_ok     = commit_good[owner];
  assign commit_queue  = commit_class[owner*CLASS_BITS +: CLASS_BITS];
  assign length        = commit_length[owner*8 +: 8];
  assign enqueue       = commit_now && commit_ok;
  assign write_address = {slot, offset};
  assign write_bank    = (BANK_BITS + 1)'(write_address & ADDRESS_BITS'(DATA_BANKS - 1));

  // queue state
  logic [NUM_CLASSES-1:0][COUNT_BITS-1:0]   count;
  logic [NUM_CLASSES-1:0][RING_BITS-1:0]    head, tail;
  logic [NUM_CLASSES-1:0][DEFICIT_BITS-1:0] deficit;

  // scheduler
  typedef enum logic [1:0] {IDLE, DESC_WAIT, DESC_READY, STREAM} engine_t;

  engine_t                 state;
  logic [CLASS_BITS-1:0]   current, serving, strict_pick, drr_pick, selected;
  logic [NUM_CLASSES-1:0]  nonempty, strict_ready, eligible, selected_hot, charge_hot, enqueue_hot;
  logic                    stage1_valid, stage2_valid, can_take, take, replenish, charge;

  // class k places after base in round-robin order
  function automatic int after(logic [CLASS_BITS-1:0] base, int k);
    if ((NUM_CLASSES & (NUM_CLASSES - 1)) == 0)
      return (int'(base) + k) & (NUM_CLASSES - 1);
    return int'(base) + k >= NUM_CLASSES ? int'(base) + k - NUM_CLASSES : int'(base) + k;
  endfunction

  always_comb begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      nonempty[q]     = count[q] != '0;
      strict_ready[q] = nonempty[q] && strict[q];
      eligible[q]     = nonempty[q] && !strict[q] && $signed(deficit[q]) > 0;
    end

    strict_pick = '0;
    for (int q = 0; q < NUM_CLASSES; q++)
      if (strict_ready[q]) strict_pick = CLASS_BITS'(q);

    drr_pick = current;
    for (int k = NUM_CLASSES - 1; k >= 0; k--)
      if (eligible[after(current, k)])
        drr_pick = CLASS_BITS'(after(current, k));
  end

  // flush_n is low while the FIFO's write side is held by a flush. After a
  // core reset that lasts until the egress side has sent the error word of a
  // cut packet, so the scheduler waits for it as it waits for a CRC word.
  assign can_take  = state == IDLE && flush_n && port_enable && !stage1_valid && !stage2_valid
                     && fifo_used == '0 && !enqueue;
  assign take      = can_take && (|strict_ready || |eligible);
  assign replenish = can_take && !(|strict_ready) && !(|eligible) && |(nonempty & ~strict);
  assign selected  = |strict_ready ? strict_pick : drr_pick;
  assign charge    = state == DESC_READY;

  // The decoded queue selects go to every per-queue update.
  for (genvar q = 0; q < NUM_CLASSES; q++) begin : g_decode
    assign selected_hot[q] = take && selected == CLASS_BITS'(q);
    assign charge_hot[q]   = charge && serving == CLASS_BITS'(q) && !strict[q];
    assign enqueue_hot[q]  = enqueue && commit_queue == CLASS_BITS'(q);
  end

  // descriptor SRAM
  logic [31:0] descriptor_out, descriptor;
  logic [7:0]  descriptor_address;

  assign descriptor_address = enqueue ? {commit_queue, tail[commit_queue]} : {selected, head[selected]};

  RM_IHPSG13_1P_256x32_c2_bm_bist u_desc_sram (
    .A_CLK(clk), .A_MEN(enqueue || take), .A_WEN(enqueue), .A_REN(take),
    .A_ADDR(descriptor_address),
    .A_DIN({4'd0, 4'(commit_queue), length, 16'({slot, OFFSET_BITS'(0)})}),
    .A_DLY(1'b1), .A_DOUT(descriptor_out), .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0)
  );

  // SRAM outputs go straight into flops
  always_ff @(posedge clk) descriptor <= descriptor_out;

  // read engine
  logic [ADDRESS_BITS-1:0] read_address;
  logic [BANK_BITS:0]      read_bank;
  logic [7:0]              remaining;
  logic                    first, issue, release_slot, credit;
  logic [SLOT_BITS-1:0]    release_index;
  logic [BANK_BITS:0]      stage1_bank, stage2_bank;
  logic                    stage1_sop, stage1_eop, stage2_sop, stage2_eop;
  logic [DATA_BANKS-1:0][31:0] bank_out, bank_word;

  assign read_bank = (BANK_BITS + 1)'(read_address & ADDRESS_BITS'(DATA_BANKS - 1));
  assign credit    = 32'(fifo_used) + 32'(stage1_valid) + 32'(stage2_valid) < FIFO_DEPTH;
  assign issue     = state == STREAM && flush_n && credit && !(write_now && write_bank == read_bank);

  always_comb begin
    release_slot  = 1'b0;
    release_index = read_address[ADDRESS_BITS-1 -: SLOT_BITS];
    if (state == DESC_READY && !flush_n) begin
      release_slot  = 1'b1;
      release_index = descriptor[ADDRESS_BITS-1 -: SLOT_BITS];
    end else if (state == STREAM && (!flush_n || (issue && remaining == 8'd0))) begin
      release_slot = 1'b1;
    end
  end

  for (genvar b = 0; b < DATA_BANKS; b++) begin : u_data_bank
    logic write_hit, read_hit;
    assign write_hit = write_now && write_bank == (BANK_BITS + 1)'(b);
    assign read_hit  = issue && read_bank == (BANK_BITS + 1)'(b);

    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(write_hit || read_hit), .A_WEN(write_hit), .A_REN(read_hit),
      .A_ADDR(write_hit ? write_address[ADDRESS_BITS-1 -: 8] : read_address[ADDRESS_BITS-1 -: 8]),
      .A_DIN(word), .A_DLY(1'b1), .A_DOUT(bank_out[b]), .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0)
    );

    always_ff @(posedge clk) bank_word[b] <= bank_out[b];
  end

  assign fifo_push = stage2_valid && flush_n;
  assign fifo_data = {stage2_sop, stage2_eop, bank_word[stage2_bank]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      current      <= '0;
      serving      <= '0;
      read_address <= '0;
      remaining    <= '0;
      first        <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_sop   <= 1'b0;
      stage1_eop   <= 1'b0;
      stage1_bank  <= '0;
      stage2_valid <= 1'b0;
      stage2_sop   <= 1'b0;
      stage2_eop   <= 1'b0;
      stage2_bank  <= '0;
    end else begin
      stage1_valid <= issue;
      stage1_sop   <= first;
      stage1_eop   <= remaining == 8'd0;
      stage1_bank  <= read_bank;
      stage2_valid <= stage1_valid && flush_n;
      stage2_sop   <= stage1_sop;
      stage2_eop   <= stage1_eop;
      stage2_bank  <= stage1_bank;

      case (state)
        IDLE:
          if (take) begin
            serving <= selected;
            if (!(|strict_ready)) current <= selected;
            state <= DESC_WAIT;
          end

        DESC_WAIT: state <= DESC_READY;

        DESC_READY: begin
          read_address <= descriptor[ADDRESS_BITS-1:0];
          remaining    <= descriptor[23:16];
          first        <= 1'b1;
          state        <= flush_n ? STREAM : IDLE;
        end

        STREAM:
          if (!flush_n) begin
            state <= IDLE;
          end else if (issue) begin
            first        <= 1'b0;
            read_address <= read_address + 1'b1;
            remaining    <= remaining - 1'b1;
            if (remaining == 8'd0) state <= IDLE;
          end
      endcase
    end

  // channel, slots and queues
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy       <= 1'b0;
      owner      <= '0;
      last_owner <= '0;
      slot       <= '0;
      free_slots <= '1;
      count      <= '0;
      head       <= '0;
      tail       <= '0;
      deficit    <= '0;
    end else begin
      if (grant_fire) begin
        busy       <= 1'b1;
        owner      <= grant_index;
        last_owner <= grant_index;
        slot       <= free_index;
      end else if (commit_now) begin
        busy <= 1'b0;
      end

      for (int s = 0; s < SLOTS; s++)
        if (grant_fire && free_index == SLOT_BITS'(s))
          free_slots[s] <= 1'b0;
        else if ((commit_now && !commit_ok && slot == SLOT_BITS'(s))
                 || (release_slot && release_index == SLOT_BITS'(s)))
          free_slots[s] <= 1'b1;

      for (int q = 0; q < NUM_CLASSES; q++) begin
        count[q] <= count[q] + COUNT_BITS'(enqueue_hot[q]) - COUNT_BITS'(selected_hot[q]);
        if (enqueue_hot[q])  tail[q] <= tail[q] + 1'b1;
        if (selected_hot[q]) head[q] <= head[q] + 1'b1;

        // An emptied queue loses its deficit, as in plain DRR.
        if (charge_hot[q])
          deficit[q] <= count[q] == '0 ? '0 : deficit[q] - DEFICIT_BITS'(descriptor[23:16]) - 1'b1;
        else if (replenish && nonempty[q] && !strict[q])
          deficit[q] <= deficit[q] + DEFICIT_BITS'(quantum[q*QUANTUM_BITS +: QUANTUM_BITS] == '0 ? QUANTUM_BITS'(1) : quantum[q*QUANTUM_BITS +: QUANTUM_BITS]);
      end
    end

  // per-queue statistics
  for (genvar q = 0; q < NUM_CLASSES; q++) begin : g_stats
    logic [STAT_WIDTH-1:0] packets, bytes, dropped;
    logic commit_hit;
    assign commit_hit = commit_now && commit_queue == CLASS_BITS'(q);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        packets <= '0;
        bytes   <= '0;
        dropped <= '0;
      end else if (commit_hit) begin
        if (commit_ok) begin
          packets <= packets + 1'b1;
          bytes   <= bytes + STAT_WIDTH'({length + 8'd1, 2'b00});
        end else begin
          dropped <= dropped + 1'b1;
        end
      end

    assign rx_packets[q*STAT_WIDTH +: STAT_WIDTH] = packets;
    assign rx_bytes[q*STAT_WIDTH +: STAT_WIDTH]   = bytes;
    assign drops[q*STAT_WIDTH +: STAT_WIDTH]      = dropped;
  end
endmodule
