`timescale 1ns/1ps
// Self-checking testbench for imgfilt, with a reference model of the filter, gain and tone tables

module imgfilt_tb;
`ifdef IMGFILT_REDUCED
  localparam int LANES = 1;
`else
  localparam int LANES = 4;
`endif
  localparam int ADD_STAGES = 2;
  localparam int LATENCY    = ADD_STAGES + 9;
  localparam int LINE_WORDS = 256;
  localparam int COLUMNS    = LANES * LINE_WORDS;
  localparam int TAPS       = 25;
  localparam int RING       = 256;

  localparam logic [LANES-1:0] ALL_LANES = '1;

  // register map
  localparam logic [10:0] CTRL        = 11'h000;
  localparam logic [10:0] STATUS      = 11'h001;
  localparam logic [10:0] LANE_ENABLE = 11'h002;
  localparam logic [10:0] GAIN        = 11'h003;
  localparam logic [10:0] COEF_BASE   = 11'h010;

  // commit states
  localparam int IDLE = 0, RAISED = 1, TAKEN = 2;

  // tone-table states seen from the bus
  localparam int OPEN = 0, CLOSED = 1, UNKNOWN = 2;

  // mid-frame actions
  localparam int NO_ACTION = 0, ACTION_COMMIT = 1, ACTION_PX_RESET = 2, ACTION_DISABLE = 3, ACTION_ENABLE = 4;
  localparam int ACTION_COMMIT_RESET = 5, ACTION_PX_RESET_RESUME = 6;

  // run options
  string test = "frames";
  int    seed = 1;
  bit    verbose = 1'b0;
  bit    passed = 1'b0;
  bit    judged = 1'b0;

  // Clocks. clk_reg starts with an odd phase offset. In sweeping runs its period moves by a fixed
  // factor every cycle between reg_low and reg_high and turns round at either end. A run can shift
  // clk_reg's phase once by setting reg_slip, which lengthens the next low phase.
  logic clk_px = 1'b0, clk_reg = 1'b0;
  real  px_period = 6.4, reg_nominal = 12.8, reg_period = 12.8, reg_slip = 0.0;
  real  reg_low = 12.8, reg_high = 12.8, reg_step = 1.0;
  real  reg_seen_low = 1.0e9, reg_seen_high = 0.0;

  initial begin
    #1;
    forever #(px_period / 2.0) clk_px = ~clk_px;
  end

  initial begin
    #2.71;
    forever begin
      #(reg_period / 2.0 + reg_slip) clk_reg = 1'b1;
      reg_slip = 0.0;
      #(reg_period / 2.0) clk_reg = 1'b0;
      if (reg_period < reg_seen_low)  reg_seen_low  = reg_period;
      if (reg_period > reg_seen_high) reg_seen_high = reg_period;
      reg_period = reg_period * reg_step;
      if ((reg_step > 1.0 && reg_period > reg_high) || (reg_step < 1.0 && reg_period < reg_low))
        reg_step = 1.0 / reg_step;
    end
  end

  // design under test
  logic                rst_px_n = 1'b1, rst_reg_n = 1'b1, bypass = 1'b0;
  logic                in_valid = 1'b0, in_sof = 1'b0, in_sol = 1'b0, in_eof = 1'b0, in_ready;
  logic [LANES*8-1:0]  in_data = '0;
  logic                out_valid, out_sof, out_sol, out_eof;
  logic [LANES*16-1:0] out_data;
  logic                reg_req = 1'b0, reg_write = 1'b0, reg_ack, reg_err;
  logic [10:0]         reg_addr = '0;
  logic [31:0]         reg_wdata = '0, reg_rdata;

  imgfilt dut (.*);

  // failure and watchdog
  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, time %0t)", message, test, $time);
    $fatal(1, "imgfilt_tb");
  endfunction

  initial begin
    #(200ms);
    fail("watchdog expired");
  end

  // Time for a change on one side to settle on the other: both two-flop synchronizers, the four-phase
  // round trip of a handshake and the pipeline, with the slowest clk_reg the run can reach.
  function automatic realtime settle_time();
    return 12.0 * (px_period + reg_high) + real'(LATENCY + 4) * px_period;
  endfunction

  // figures
  int words_checked = 0, words_taken = 0, frames_started = 0, lane_words_active = 0, lane_words_off = 0;
  int saturated_low = 0, saturated_high = 0, commits_taken = 0, px_resets = 0, reg_resets = 0;
  int words_dropped = 0, tone_writes = 0, refusals = 0, changes_mid_frame = 0, changes_between_frames = 0;
  int first_cycle_words = 0;

  // pixel-side state
  int      px_edges = 0;
  longint  px_cycle = 0, px_release_cycle = -100;
  bit      first_ready = 1'b0;
  bit      frame_open = 1'b0, after_px_reset = 1'b0, lanes_follow = 1'b0;
  int      frame_line, frame_word, frame_number = 0;
  logic [LANES-1:0] frame_lanes;
  bit      frame_bypass;
  bit      sof_guard = 1'b0;
  longint  sof_guard_cycle = -1;
  byte unsigned frame_pixel [5][COLUMNS];

  // Register-side model

  int          commit_state = IDLE;
  int          shadow_coef [TAPS];
  bit          shadow_coef_known [TAPS];
  int          shadow_gain;
  bit          shadow_gain_known = 1'b0;
  int          committed_coef [TAPS];
  int          committed_gain;
  logic [LANES-1:0] lane_enable_model = ALL_LANES;
  int          table_state [LANES];
  logic [15:0] tone_model [LANES][256];
  bit          tone_known [LANES][256];

  // While no frame is open after a pixel reset, every word takes the lanes in effect when it is taken. A
  // LANE_ENABLE write holds for words taken one clk_reg cycle and three clk_px cycles after its reg_ack,
  // which the monitor sees one clk_reg cycle late, and a word taken earlier may have either set of lanes.
  bit               enable_in_flight = 1'b0;
  logic [LANES-1:0] enable_before = ALL_LANES, enable_after = ALL_LANES, lanes_turned = '0;
  realtime          enable_certain_at = -1.0;

  // pixel-side set in use and its defaults
  int          set_coef [TAPS];
  int          set_gain;

  function automatic void default_set();
    for (int i = 0; i < TAPS; i++) set_coef[i] = i == 12 ? 128 : 0;
    set_gain = 512;
  endfunction

  initial begin
    default_set();
    for (int i = 0; i < TAPS; i++) shadow_coef_known[i] = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      table_state[l] = CLOSED;
      for (int e = 0; e < 256; e++) tone_known[l][e] = 1'b0;
    end
  end

  function automatic logic [10:0] tone_address(int lane, int entry);
    return 11'(256 * (lane + 1) + entry);
  endfunction

  function automatic int tone_lane(logic [10:0] address);
    int lane = int'(address >> 8) - 1;
    return (lane >= 0 && lane < LANES) ? lane : -1;
  endfunction

  function automatic bit is_coef(logic [10:0] address);
    return address >= COEF_BASE && address < COEF_BASE + TAPS;
  endfunction

  // 1 refused, 0 accepted, -1 either (a table that is opening or closing)
  function automatic int expected_error(bit write, logic [10:0] address);
    int lane = tone_lane(address);
    if (lane >= 0) return table_state[lane] == OPEN ? 0 : table_state[lane] == CLOSED ? 1 : -1;
    if (write && (is_coef(address) || address == GAIN))
      return commit_state == IDLE ? 0 : commit_state == RAISED ? 1 : -1;
    if (write && address == STATUS) return -1;
    return 0;
  endfunction

  function automatic int access_latency(bit write, logic [10:0] address, bit error);
    if (error || tone_lane(address) < 0) return 2;
    return write ? 3 : 4;
  endfunction

  function automatic void model_write(logic [10:0] address, logic [31:0] data);
    int lane = tone_lane(address);
    if (address == CTRL && data[0]) begin
      if (commit_state == IDLE) begin
        for (int i = 0; i < TAPS; i++) begin
          if (!shadow_coef_known[i]) fail("testbench committed a shadow set that was never written");
          committed_coef[i] = shadow_coef[i];
        end
        if (!shadow_gain_known) fail("testbench committed a shadow gain that was never written");
        committed_gain = shadow_gain;
        commit_state   = RAISED;
      end else if (commit_state == TAKEN) begin
        fail("testbench committed while the previous commit's handshake was in flight");
      end
    end else if (address == LANE_ENABLE) begin
      logic [LANES-1:0] enable = data[LANES-1:0];
      for (int l = 0; l < LANES; l++)
        if (enable[l] && !lane_enable_model[l])      table_state[l] = CLOSED;
        else if (!enable[l] && lane_enable_model[l]) table_state[l] = UNKNOWN;
      if (enable != lane_enable_model) begin
        if (frame_open) changes_mid_frame++;
        else            changes_between_frames++;
      end
      lane_enable_model = enable;
      enable_certain_at = $realtime + 3.0 * px_period;
    end else if (address == GAIN) begin
      shadow_gain       = int'(data[15:0]);
      shadow_gain_known = 1'b1;
    end else if (is_coef(address)) begin
      shadow_coef[address - COEF_BASE]       = int'($signed(data[8:0]));
      shadow_coef_known[address - COEF_BASE] = 1'b1;
    end else if (lane >= 0) begin
      tone_model[lane][address[7:0]] = data[15:0];
      tone_known[lane][address[7:0]] = 1'b1;
      tone_writes++;
    end
  endfunction

  // STATUS lane bits are judged only when nothing has moved for a settle time
  realtime quiet_since = 0.0;
  int      control_busy = 0;

  function automatic bit status_settled();
    return control_busy == 0 && !frame_open && px_edges >= 3 && rst_reg_n
           && $realtime >= quiet_since + settle_time();
  endfunction

  function automatic void expected_read(logic [10:0] address, output logic [31:0] value, output logic [31:0] care);
    int lane = tone_lane(address);
    value = '0;
    care  = '1;
    if (address == CTRL || address == STATUS) begin
      value[0] = commit_state == RAISED;
      care[0]  = commit_state != TAKEN;
    end
    if (address == STATUS) begin
      for (int l = 0; l < LANES; l++)
        if (status_settled()) begin
          value[4 + l] = !lane_enable_model[l];
          value[8 + l] = lane_enable_model[l];
        end else begin
          value[4 + l] = table_state[l] == OPEN;
          care[4 + l]  = table_state[l] != UNKNOWN;
          care[8 + l]  = table_state[l] == OPEN;
        end
    end else if (address == LANE_ENABLE) begin
      value = 32'(lane_enable_model);
    end else if (address == GAIN) begin
      if (shadow_gain_known) value = 32'(shadow_gain);
      else                   care  = '0;
    end else if (is_coef(address)) begin
      if (shadow_coef_known[address - COEF_BASE]) value = 32'(shadow_coef[address - COEF_BASE]);
      else                                        care  = '0;
    end else if (lane >= 0) begin
      if (table_state[lane] == OPEN && tone_known[lane][address[7:0]]) value = 32'(tone_model[lane][address[7:0]]);
      else if (table_state[lane] != CLOSED)                            care  = '0;
    end
  endfunction

  // what a read teaches the model about handshakes in flight
  function automatic void model_read(logic [10:0] address, logic [31:0] value);
    if ((address == CTRL || address == STATUS) && commit_state == TAKEN && !value[0]) commit_state = IDLE;
    if (address == STATUS)
      for (int l = 0; l < LANES; l++) begin
        if (value[4 + l] && value[8 + l])
          fail($sformatf("STATUS %h shows lane %0d active with its table open", value, l));
        if (value[4 + l] && !lane_enable_model[l] && table_state[l] == UNKNOWN) table_state[l] = OPEN;
        if (!value[4 + l] && table_state[l] == OPEN)
          fail($sformatf("STATUS %h shows lane %0d's table closed while it is disabled and open", value, l));
      end
  endfunction

  // Register bus. The monitor counts cycles from the edge at which a request is first seen with the
  // register domain out of reset, and the access checks its acknowledge latency against that count.

  int      reg_edges = 0, acks_seen = 0;
  longint  reg_cycle = 0;
  longint  request_seen = -1;
  bit      ack_before = 1'b0;
  logic [31:0] bus_rdata;
  bit      bus_error;
  int      bus_latency;
  logic [LANES-1:0] lanes_in_flight;
  event    bus_seen, bus_acked;
  bit      bus_busy = 1'b0;
  realtime bus_free_at = -1.0;

  always @(posedge clk_reg) begin
    bit usable;
    reg_cycle++;
    if (!rst_reg_n) reg_edges = 0;
    else if (reg_edges < 3) reg_edges++;
    usable = reg_edges >= 3;
    if (judged) begin
      if (!usable && reg_ack !== 1'b0) fail("reg_ack high while the register domain is in reset");
      if (reg_ack === 1'b1 && ack_before) fail("reg_ack high for two cycles");
      if (reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack without a request");
      if (usable && $isunknown(reg_ack)) fail("reg_ack unknown");
    end
    ack_before = reg_ack === 1'b1;
    if (!usable) request_seen = -1;
    else if (reg_req && request_seen < 0) begin
      request_seen    = reg_cycle;
      lanes_in_flight = '0;
      for (int index = expected_head; index < expected_tail; index++) lanes_in_flight |= expected_lanes[index % RING];
      -> bus_seen;
    end
    if (usable && reg_req && reg_ack === 1'b1) begin
      bus_rdata    = reg_rdata;
      bus_error    = reg_err;
      bus_latency  = int'(reg_cycle - request_seen);
      request_seen = -1;
      acks_seen++;
      -> bus_acked;
    end else if (request_seen >= 0 && reg_cycle - request_seen > 16) begin
      fail($sformatf("no acknowledge for register %h", reg_addr));
    end
  end

  // a register reset may end before the next clk_reg edge
  always @(negedge rst_reg_n) reg_edges = 0;

  // LANE_ENABLE and CTRL writes and the register reset reach the pixel side through a synchronizer; the
  // frame sender starts no frame while one is in flight or for a settle time after, and none of them
  // starts within a few cycles of a frame's first word, so that which frame they apply to is determined.
  realtime control_done = -1.0e9;

  task automatic control_begin();
    while (sof_guard) @(negedge clk_reg);
    control_busy++;
  endtask

  task automatic control_end();
    control_busy--;
    control_done = $realtime;
    quiet_since  = $realtime;
  endtask

  // Accesses are served by one process, so that the callers stay small. A write updates the model once
  // accepted; a check compares the read data with the model and learns from it.
  localparam int WRITE = 0, READ = 1, CHECK = 2;
  int          bus_posted = 0, bus_served = 0;
  int          request_kind, request_expect;
  logic [10:0] request_address;
  logic [31:0] request_data;
  string       request_what;

  initial forever begin
    bit          write, control, error;
    int          expect_error, latency;
    logic [31:0] result, expected, care;
    wait (bus_posted != bus_served);
    write   = request_kind == WRITE;
    control = write && (request_address == CTRL || request_address == LANE_ENABLE);
    if (control) control_begin();
    expect_error = request_expect == -2 ? expected_error(write, request_address) : request_expect;
    if (write && request_address == LANE_ENABLE) begin
      enable_in_flight = 1'b1;
      enable_before    = lane_enable_model;
      enable_after     = request_data[LANES-1:0];
      lanes_turned     = '0;
    end

    // the master holds the request until the acknowledge and may start the next one in the cycle after it
    if ($realtime != bus_free_at) @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = request_address;
    reg_wdata = request_data;
    @(bus_acked);
    result  = bus_rdata;
    error   = bus_error;
    latency = access_latency(write, request_address, error);
    if (verbose) $display("%t bus %s %h %h -> %h err %0d after %0d", $time, write ? "write" : "read", request_address,
                          request_data, result, error, bus_latency);
    if (expect_error >= 0 && error != expect_error[0])
      fail($sformatf("%sregister %s of %h: reg_err %0d, expected %0d", request_what, write ? "write" : "read",
                     request_address, error, expect_error));
    if (bus_latency != latency)
      fail($sformatf("register %s of %h acknowledged %0d cycles after the request was seen, expected %0d",
                     write ? "write" : "read", request_address, bus_latency, latency));
    if (error && !write && result !== 32'h0)
      fail($sformatf("refused read of %h returned %h", request_address, result));
    if (error) refusals++;
    // the table opens only once the lane's last word has left the pipeline
    if (!error && tone_lane(request_address) >= 0 && lanes_in_flight[tone_lane(request_address)])
      fail($sformatf("tone-table access to %h accepted while lane %0d still had words in the pipeline",
                     request_address, tone_lane(request_address)));
    if (write && !error) model_write(request_address, request_data);
    if (write && request_address == LANE_ENABLE) enable_in_flight = 1'b0;
    if (request_kind == CHECK) begin
      expected_read(request_address, expected, care);
      if (((result ^ expected) & care) != 0)
        fail($sformatf("%sregister %h read %h, expected %h (mask %h)", request_what, request_address, result,
                       expected, care));
      model_read(request_address, result);
    end
    bus_rdata = result;
    bus_error = error;
    if (control) control_end();

    @(negedge clk_reg);
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    bus_free_at = $realtime;
    bus_served++;
  end

  task automatic bus_request(int kind, logic [10:0] address, logic [31:0] data, int expect_error, string what);
    while (bus_busy) @(negedge clk_reg);
    bus_busy        = 1'b1;
    request_kind    = kind;
    request_address = address;
    request_data    = data;
    request_expect  = expect_error;
    request_what    = what;
    bus_posted++;
    wait (bus_served == bus_posted);
    bus_busy = 1'b0;
  endtask

  // expect_error -2 takes the refusal the model predicts, -1 accepts either
  task automatic write_register(logic [10:0] address, logic [31:0] data, int expect_error = -2);
    bus_request(WRITE, address, data, expect_error, "");
  endtask

  task automatic read_register(logic [10:0] address, output logic [31:0] value, input int expect_error = -2);
    bus_request(READ, address, '0, expect_error, "");
    value = bus_rdata;
  endtask

  task automatic check_register(logic [10:0] address, string what = "");
    bus_request(CHECK, address, '0, -2, what);
  endtask

  task automatic wait_commit_idle();
    for (int polls = 0; commit_state != IDLE; polls++) begin
      if (commit_state == RAISED) fail("testbench waits on a commit that no frame will take");
      if (polls > 100) fail("commit pending long after its frame started");
      check_register(CTRL);
    end
  endtask

  task automatic wait_open(int lane);
    for (int polls = 0; table_state[lane] != OPEN; polls++) begin
      if (polls > 10000) fail($sformatf("lane %0d's table never opened", lane));
      check_register(STATUS);
    end
  endtask

  task automatic write_enables(logic [LANES-1:0] enable);
    write_register(LANE_ENABLE, {$urandom} & ~32'(ALL_LANES) | 32'(enable));
  endtask

  // Coefficient sets

  function automatic int clamp(longint value, longint low, longint high);
    return int'(value < low ? low : value > high ? high : value);
  endfunction

  // The gain maps the widest sum the set can make to about 255, times a factor that pushes some
  // results past either end.
  task automatic random_set(output int coef [TAPS], output int gain);
    int kind = $urandom_range(6);
    longint positive = 0, negative = 0, span;
    real factor;
    for (int i = 0; i < TAPS; i++) coef[i] = 0;
    case (kind)
      0: case ($urandom_range(3))
        0: coef[12] = 128;
        1: coef[12] = 64;
        2: coef[12] = 255;
        default: coef[12] = -128;
      endcase
      1: for (int i = 0; i < TAPS; i++) coef[i] = $urandom_range(30);
      2: begin
        for (int i = 0; i < TAPS; i++) coef[i] = -int'($urandom_range(16));
        coef[12] = 255;
      end
      3: for (int i = 0; i < TAPS; i++) coef[i] = int'($urandom_range(511)) - 256;
      4: for (int i = 0; i < TAPS; i++) coef[i] = $urandom_range(1) ? 255 : -256;
      default: for (int n = 0; n < 4; n++) coef[$urandom_range(TAPS - 1)] = int'($urandom_range(511)) - 256;
    endcase
    for (int i = 0; i < TAPS; i++)
      if (coef[i] > 0) positive += 255 * coef[i];
      else             negative -= 255 * coef[i];
    span = positive > negative ? positive : negative;
    if (span == 0) span = 1;
    case ($urandom_range(7))
      0: factor = 0.5;
      1, 2, 3: factor = 1.0;
      4: factor = 2.0;
      5: factor = 8.0;
      default: factor = 0.0;
    endcase
    if (factor == 0.0) gain = $urandom_range(2) == 0 ? 0 : $urandom_range(2) == 0 ? 65535 : $urandom_range(65535);
    else               gain = clamp(longint'(factor * 65536.0 * 255.0 / real'(span)), 0, 65535);
  endtask

  // New shadow set and a commit, unless a commit is already waiting for a frame
  task automatic new_set();
    int coef [TAPS];
    int gain;
    if (commit_state == RAISED) return;
    wait_commit_idle();
    random_set(coef, gain);
    for (int i = 0; i < TAPS; i++)
      write_register(COEF_BASE + 11'(i), {($urandom_range(3) == 0 ? 23'($urandom) : 23'd0), 9'(coef[i])});
    write_register(GAIN, {($urandom_range(3) == 0 ? 16'($urandom) : 16'd0), 16'(gain)});
    write_register(CTRL, 32'h1);
  endtask

  // Tone tables

  task automatic fill_table(int lane, int count);
    for (int n = 0; n < count; n++) begin
      int entry = count >= 256 ? n : $urandom_range(255);
      write_register(tone_address(lane, entry), $urandom);
      if ($urandom_range(15) == 0) check_register(tone_address(lane, $urandom_range(255)), "tone readback: ");
    end
  endtask

  // the disable handshake: clear the enable, wait for the table to open, write, enable again
  task automatic load_table(int lane, int count, bit enable_after = 1'b1);
    write_enables(lane_enable_model & ~(LANES'(1) << lane));
    wait_open(lane);
    fill_table(lane, count);
    if (enable_after) write_enables(lane_enable_model | (LANES'(1) << lane));
  endtask

  task automatic init_tables();
    write_enables('0);
    for (int l = 0; l < LANES; l++) wait_open(l);
    for (int l = 0; l < LANES; l++) fill_table(l, 256);
    write_enables(ALL_LANES);
  endtask

  // Pixel-side reference model. Each word taken is turned into its expected output word, due LATENCY
  // edges later, from the pixels of the frame so far.

  longint  expected_due   [RING];
  logic [2:0] expected_flags [RING];
  logic [LANES*16-1:0] expected_data [RING], expected_other [RING];
  logic [LANES-1:0] expected_lanes [RING], expected_either [RING];
  int      expected_frame [RING], expected_line [RING], expected_word [RING];
  int      expected_head = 0, expected_tail = 0;

  function automatic int pixel_at(int column, int line);
    if (column < 0 || line < 0) return 0;
    return int'(frame_pixel[line % 5][column]);
  endfunction

  function automatic int window_sum(int x, int y);
    int sum = 0;
    if (frame_bypass) return 256 * pixel_at(x - 2, y - 2);
    for (int r = 0; r < 5; r++)
      for (int c = 0; c < 5; c++) sum += set_coef[5 * r + c] * pixel_at(x - 4 + c, y - 4 + r);
    return sum;
  endfunction

  function automatic longint scaled(longint sum, longint gain);
    return (sum * gain + 32768) >>> 16;
  endfunction

  event frame_started;

  // A word without in_sof after a pixel reset starts a frame as well; it takes no commit
  function automatic void start_frame(bit sof = 1'b1);
    if (!sof && commit_state == RAISED)
      fail("testbench: a commit is pending where a frame goes on after a pixel reset");
    if (commit_state == RAISED) begin
      for (int i = 0; i < TAPS; i++) set_coef[i] = committed_coef[i];
      set_gain     = committed_gain;
      commit_state = TAKEN;
      commits_taken++;
    end
    frame_lanes   = lane_enable_model;
    frame_bypass  = bypass;
    frame_open    = 1'b1;
    lanes_follow  = !sof;
    frame_line    = 0;
    frame_word    = 0;
    frame_number++;
    frames_started++;
    after_px_reset = 1'b0;
    if (first_ready) first_cycle_words++;
    sof_guard_cycle = px_cycle;
  endfunction

  function automatic void take_word();
    bit sof = in_sof, sol = in_sol || in_sof, eof = in_eof;
    logic [LANES*16-1:0] data = '0, other = '0;
    logic [LANES-1:0] lanes, either = '0;
    int slot = expected_tail % RING;
    if (sof) start_frame();
    else if (!frame_open && after_px_reset) start_frame(1'b0);
    else if (!frame_open) fail("testbench sent a word outside a frame");
    else if (sol) begin
      frame_line++;
      frame_word = 0;
    end else begin
      frame_word++;
    end
    if (frame_word >= LINE_WORDS) fail("testbench sent a line longer than LINE_WORDS");
    for (int l = 0; l < LANES; l++) frame_pixel[frame_line % 5][LANES * frame_word + l] = in_data[8 * l +: 8];

    // lanes of this word, and those that may have either state
    lanes = frame_lanes;
    if (lanes_follow) begin
      lanes = lane_enable_model;
      if (enable_in_flight) begin
        either = lanes ^ enable_after;
      end else if ($realtime < enable_certain_at) begin
        lanes  = enable_before;
        either = enable_before ^ lane_enable_model;
      end
    end

    for (int l = 0; l < LANES; l++) begin
      int x = LANES * frame_word + l;
      longint value = scaled(window_sum(x, frame_line), set_gain);
      int g = clamp(value, 0, 255);
      if (value < 0)   saturated_low++;
      if (value > 255) saturated_high++;
      if (lanes[l] || either[l]) begin
        if (!tone_known[l][g]) fail($sformatf("reference needs entry %0d of lane %0d's table, never loaded", g, l));
        if (lanes[l]) data[16 * l +: 16]  = tone_model[l][g];
        else          other[16 * l +: 16] = tone_model[l][g];
      end
    end

    if (expected_tail - expected_head >= RING) fail("expected-word ring overflow");
    expected_due[slot]   = px_cycle + LATENCY + 1;
    expected_flags[slot] = {sof, sol, eof};
    expected_data[slot]   = data;
    expected_other[slot]  = other;
    expected_either[slot] = either;
    expected_lanes[slot]  = lanes | either;
    expected_frame[slot] = frame_number;
    expected_line[slot]  = frame_line;
    expected_word[slot]  = frame_word;
    expected_tail++;
    words_taken++;
    if (eof) begin
      frame_open  = 1'b0;
      quiet_since = $realtime;
    end
  endfunction

  function automatic void check_output();
    int slot = expected_head % RING;
    bit pending = expected_tail != expected_head;
    if (out_valid === 1'b1) begin
      if (!pending) fail("output word without an input word");
      if (expected_due[slot] != px_cycle)
        fail($sformatf("output word of frame %0d line %0d word %0d came %0d cycles after its input, expected %0d",
                       expected_frame[slot], expected_line[slot], expected_word[slot],
                       px_cycle - expected_due[slot] + LATENCY, LATENCY));
      if ({out_sof, out_sol, out_eof} !== expected_flags[slot])
        fail($sformatf("frame %0d line %0d word %0d: flags sof/sol/eof %b, expected %b", expected_frame[slot],
                       expected_line[slot], expected_word[slot], {out_sof, out_sol, out_eof}, expected_flags[slot]));
      if ($isunknown(out_data)) fail("unknown out_data while out_valid is high");
      for (int l = 0; l < LANES; l++) begin
        logic [15:0] seen = out_data[16 * l +: 16], wanted = expected_data[slot][16 * l +: 16];
        logic [15:0] other = expected_other[slot][16 * l +: 16];

        // a switching lane keeps its new state once it has shown it
        if (expected_either[slot][l] && wanted != other) begin
          if (seen === other) lanes_turned[l] = 1'b1;
          else if (seen === wanted && lanes_turned[l])
            fail($sformatf("frame %0d line %0d word %0d lane %0d: out_data %h, switched back after %h",
                           expected_frame[slot], expected_line[slot], expected_word[slot], l, seen, other));
          else if (seen !== wanted)
            fail($sformatf("frame %0d line %0d word %0d lane %0d: out_data %h, expected %h or, switched, %h",
                           expected_frame[slot], expected_line[slot], expected_word[slot], l, seen, wanted,
                           other));
        end else if (seen !== wanted)
          fail($sformatf("frame %0d line %0d word %0d lane %0d: out_data %h, expected %h", expected_frame[slot],
                         expected_line[slot], expected_word[slot], l, seen, wanted));
        if (seen != 0) lane_words_active++;
        else           lane_words_off++;
      end
      expected_head++;
      words_checked++;
    end else begin
      if (out_valid !== 1'b0) fail("out_valid unknown");
      if ({out_sof, out_sol, out_eof} !== 3'b000) fail("frame flags high while out_valid is low");
      if (pending && expected_due[slot] == px_cycle)
        fail($sformatf("no output word for frame %0d line %0d word %0d, due %0d cycles after its input",
                       expected_frame[slot], expected_line[slot], expected_word[slot], LATENCY));
    end
  endfunction

  // in_ready is low while clk_px is in reset, and may stay low for READY_DELAY more edges while the lanes
  // come out of it. first_ready marks the first edge after a reset at which in_ready is high.
  localparam int READY_DELAY = 4;

  always @(posedge clk_px) begin
    px_cycle++;
    if (!rst_px_n) px_edges = 0;
    else if (px_edges < 3) begin
      px_edges++;
      if (px_edges == 3) begin
        px_release_cycle = px_cycle;
        first_ready      = 1'b1;
        quiet_since      = $realtime;
      end
    end
    if (judged) begin
      bit sof = in_sof;
      if (px_edges < 3 && in_ready !== 1'b0) fail("in_ready high while the pixel domain is in reset");
      if (px_edges >= 3 && px_cycle >= px_release_cycle + READY_DELAY && in_ready !== 1'b1)
        fail($sformatf("in_ready low %0d clk_px edges after rst_px_n rose", px_cycle - px_release_cycle + 3));
      if (px_edges >= 3 && $isunknown(in_ready)) fail("in_ready unknown");
      check_output();
      if (in_valid && in_ready) begin
        take_word();
        if (sof) -> frame_started;
      end
      if (px_edges >= 3 && in_ready === 1'b1) first_ready = 1'b0;
    end
    if (sof_guard && sof_guard_cycle >= 0 && px_cycle >= sof_guard_cycle + 4) sof_guard = 1'b0;
  end

  // A pixel reset empties the pipeline, abandons the frame and returns the set in use to the defaults
  always @(negedge rst_px_n) begin
    words_dropped += expected_tail - expected_head;
    expected_head  = expected_tail;
    frame_open     = 1'b0;
    after_px_reset = 1'b1;
    default_set();
    for (int l = 0; l < LANES; l++)
      if (table_state[l] == OPEN) table_state[l] = UNKNOWN;
  end

  // Multicycle path of the gain units, on every lane. Samples at an edge hold the values set at the
  // previous edge; unit u loads at the edges where phase is u.

  function automatic logic [7:0] gain_function(logic signed [21:0] sum, logic [15:0] gain);
    return 8'(clamp(scaled(longint'(sum), longint'(gain)), 0, 255));
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_multicycle
    int                 edges = 0, history = 0;
    logic               phase_before;
    logic signed [21:0] sum_before [2], sum_older [2];
    logic [15:0]        gain_before [2], gain_older [2];
    logic [7:0]         result_before [2];

    always @(posedge clk_px) begin
      logic               phase_now;
      logic signed [21:0] sum_now [2];
      logic [15:0]        gain_now [2];
      logic [7:0]         result_now [2];
      phase_now = dut.g_lane[l].u_lane.phase;
      for (int u = 0; u < 2; u++) begin
        sum_now[u]    = dut.g_lane[l].u_lane.gain_launch_sum[u];
        gain_now[u]   = dut.g_lane[l].u_lane.gain_launch_gain[u];
        result_now[u] = dut.g_lane[l].u_lane.gain_result[u];
      end

      if (!rst_px_n) edges = 0;
      else if (edges < 3) edges++;
      if (edges < 3) history = 0;
      else begin
        if (history >= 1) begin
          if ($isunknown(phase_now)) fail($sformatf("lane %0d: phase unknown", l));
          for (int u = 0; u < 2; u++)
            if (phase_now == u && phase_before == u)
              fail($sformatf("lane %0d: gain unit %0d launched on two consecutive edges", l, u));
          if (phase_now == phase_before) fail($sformatf("lane %0d: gain units did not alternate", l));
          for (int u = 0; u < 2; u++)
            if (phase_before != u) begin
              if (sum_now[u] !== sum_before[u] || gain_now[u] !== gain_before[u])
                fail($sformatf("lane %0d: gain unit %0d launch registers changed between launch and capture", l, u));
              if (result_now[u] !== result_before[u])
                fail($sformatf("lane %0d: gain unit %0d result changed on an edge without its enable", l, u));
            end else if (history >= 2 && result_now[u] !== gain_function(sum_older[u], gain_older[u])) begin
              fail($sformatf("lane %0d: gain unit %0d took %0d, expected %0d from sum %0d and gain %0d two edges before",
                             l, u, result_now[u], gain_function(sum_older[u], gain_older[u]), sum_older[u],
                             gain_older[u]));
            end
        end
        history++;
      end

      phase_before = phase_now;
      for (int u = 0; u < 2; u++) begin
        sum_older[u]     = sum_before[u];
        gain_older[u]    = gain_before[u];
        sum_before[u]    = sum_now[u];
        gain_before[u]   = gain_now[u];
        result_before[u] = result_now[u];
      end
    end
  end

  // Frame stimulus

  int pattern_kind, pattern_value, pattern_step, pattern_x, pattern_y, pattern_period, pattern_background;

  function automatic void choose_pattern(int kind, int words, int lines);
    pattern_kind       = kind;
    pattern_value      = $urandom_range(3) == 0 ? 0 : $urandom_range(3) == 0 ? 255 : $urandom_range(255);
    pattern_step       = 1 + $urandom_range(40);
    pattern_x          = $urandom_range(LANES * words - 1);
    pattern_y          = $urandom_range(lines - 1);
    pattern_period     = 1 + $urandom_range(3);
    pattern_background = $urandom_range(1) ? 0 : 255;
  endfunction

  function automatic byte unsigned pattern_pixel(int x, int y);
    case (pattern_kind)
      0: return 8'(pattern_value);
      1: return 8'(pattern_value + x * pattern_step);
      2: return 8'(pattern_value + y * pattern_step * 7);
      3: return 8'((x + y) * pattern_step);
      4: return (x == pattern_x && y == pattern_y) ? 8'(255 - pattern_background) : 8'(pattern_background);
      5: return (((x / pattern_period) + (y / pattern_period)) % 2) != 0 ? 8'd255 : 8'd0;
      6: return 8'($urandom);
      default: return 8'(1 + $urandom_range(254));
    endcase
  endfunction

  realtime last_drive = -1.0;

  task automatic drive_word(logic [LANES*8-1:0] data, bit sof, bit sol, bit eof, int gap_percent);
    if (last_drive != $realtime) @(negedge clk_px);
    while ($urandom_range(99) < gap_percent) @(negedge clk_px);
    in_valid = 1'b1;
    in_data  = data;
    in_sof   = sof;
    in_sol   = sol;
    in_eof   = eof;
    do @(posedge clk_px); while (in_ready !== 1'b1);
    @(negedge clk_px);
    in_valid   = 1'b0;
    in_sof     = 1'b0;
    in_sol     = 1'b0;
    in_eof     = 1'b0;
    in_data    = {LANES{8'($urandom)}};
    last_drive = $realtime;
  endtask

  // A frame's first word waits until every control change has settled on the pixel side
  task automatic guard_sof(bit immediate);
    while (control_busy != 0 || $realtime < control_done + settle_time()) begin
      if (immediate) fail("testbench: a control change is still settling where the frame must start at once");
      @(negedge clk_px);
    end
    sof_guard       = 1'b1;
    sof_guard_cycle = -1;
  endtask

  // Pixel reset with the strap changed inside it; it ends at a falling edge of clk_px, where the next
  // word can be offered at once.
  task automatic reset_pixel(int cycles, int new_bypass = -1);
    @(negedge clk_px);
    rst_px_n = 1'b0;
    px_resets++;
    if (verbose) $display("%t pixel reset for %0d cycles", $time, cycles);
    repeat (cycles / 2) @(negedge clk_px);
    if (new_bypass >= 0) bypass = new_bypass[0];
    repeat (cycles - cycles / 2) @(negedge clk_px);
    rst_px_n   = 1'b1;
    last_drive = $realtime;
  endtask

  int action_lane = 0;

  // Frames are sent by one process, with an optional action after word action_word. A pixel reset there
  // ends the frame, or the frame goes on from the start of line resume_line, offered resume_delay clk_px
  // cycles after the reset ends.
  int frame_posted = 0, frame_served = 0;
  int job_words, job_lines, job_gap, job_action, job_action_word, job_reset_cycles, job_resume_line;
  int job_resume_delay;
  bit job_immediate;

  initial forever begin
    int  total;
    bit  stop, resumed;
    wait (frame_posted != frame_served);
    total   = job_words * job_lines;
    stop    = 1'b0;
    resumed = 1'b0;
    if (verbose) $display("%t frame %0d: %0d words x %0d lines, pattern %0d", $time, frame_number + 1, job_words,
                          job_lines, pattern_kind);
    if (!job_immediate) @(negedge clk_px);
    guard_sof(job_immediate);
    for (int index = 0; index < total && !stop; index++) begin
      int y, k;
      logic [LANES*8-1:0] data;
      bit sof;
      y   = index / job_words;
      k   = index % job_words;
      sof = index == 0;
      for (int l = 0; l < LANES; l++) data[8 * l +: 8] = pattern_pixel(LANES * k + l, y);
      drive_word(data, sof, (k == 0 && y > 0) || (sof && $urandom_range(1)), index == total - 1,
                 sof || resumed ? 0 : job_gap);
      resumed = 1'b0;
      if (index == job_action_word)
        case (job_action)
          ACTION_COMMIT: new_set();
          ACTION_DISABLE: write_enables(lane_enable_model & ~(LANES'(1) << action_lane));
          ACTION_ENABLE: write_enables(lane_enable_model | (LANES'(1) << action_lane));
          ACTION_PX_RESET: begin
            reset_pixel(job_reset_cycles);
            stop = 1'b1;
          end
          ACTION_COMMIT_RESET: begin
            new_set();
            settle_on_pixel_side();
            reset_pixel(job_reset_cycles);
            stop = 1'b1;
          end
          ACTION_PX_RESET_RESUME: begin
            reset_pixel(job_reset_cycles);
            repeat (job_resume_delay) @(negedge clk_px);
            last_drive = $realtime;
            index      = job_resume_line * job_words - 1;
            resumed    = 1'b1;
          end
          default: ;
        endcase
    end
    frame_served++;
  end

  task automatic send_frame(int words, int lines, int gap_percent, int action = NO_ACTION, int action_word = -1,
                            bit immediate = 1'b0, int reset_cycles = 4, int resume_line = 0,
                            int resume_delay = 0);
    if (frame_posted != frame_served) fail("testbench: two frame senders");
    if (words < 4 || words > LINE_WORDS || lines < 1) fail("testbench: bad frame size");
    job_words        = words;
    job_lines        = lines;
    job_gap          = gap_percent;
    job_action       = action;
    job_action_word  = action_word;
    job_immediate    = immediate;
    job_reset_cycles = reset_cycles;
    job_resume_line  = resume_line;
    job_resume_delay = resume_delay;
    frame_posted++;
    wait (frame_served == frame_posted);
  endtask

  function automatic int random_words();
    case ($urandom_range(9))
      0, 1, 2: return 4 + $urandom_range(8);
      3, 4:    return 200 + $urandom_range(56);
      default: return 4 + $urandom_range(252);
    endcase
  endfunction

  task automatic random_frame(int action = NO_ACTION, bit immediate = 1'b0, int reset_cycles = 4);
    int words = random_words();
    int lines = 1 + $urandom_range(9);
    int gap   = $urandom_range(3) == 0 ? 0 : 5 + $urandom_range(50);
    choose_pattern($urandom_range(6), words, lines);
    send_frame(words, lines, gap, action, action == NO_ACTION ? -1 : 12 + $urandom_range(words * lines),
               immediate, reset_cycles);
  endtask

  task automatic drain();
    repeat (LATENCY + 4) @(posedge clk_px);
    if (expected_tail != expected_head) fail($sformatf("%0d output words missing", expected_tail - expected_head));
  endtask

  task automatic frame_stream(int count);
    for (int f = 0; f < count; f++) begin
      repeat ($urandom_range(30)) @(negedge clk_px);
      random_frame();
    end
    drain();
  endtask

  // random register traffic beside the frames
  task automatic control_stream(int count);
    for (int n = 0; n < count; n++) begin
      int lane = $urandom_range(LANES - 1);
      repeat ($urandom_range(200)) @(negedge clk_reg);
      case ($urandom_range(7))
        0: new_set();
        1: load_table(lane, 1 + $urandom_range(40));
        2: write_enables(LANES'($urandom));
        3: begin
          write_enables(lane_enable_model ^ (LANES'(1) << lane));
          write_enables(lane_enable_model ^ (LANES'(1) << lane));
        end
        4: for (int i = 0; i < 4; i++) check_register(COEF_BASE + 11'($urandom_range(TAPS - 1)));
        5: check_register(CTRL);
        // From an open table, enable and disable at once: the first access after must still be refused,
        // since the four-phase handshake needs both synchronizers twice before the table opens again.
        6: begin
          load_table(lane, 1 + $urandom_range(4), 1'b0);
          write_enables(lane_enable_model | (LANES'(1) << lane));
          write_enables(lane_enable_model & ~(LANES'(1) << lane));
          write_register(tone_address(lane, $urandom_range(255)), $urandom, 1);
          load_table(lane, 1 + $urandom_range(4));
        end
        default: begin
          check_register(LANE_ENABLE);
          check_register(GAIN);
        end
      endcase
    end
    write_enables(ALL_LANES);
  endtask

  // Checks common to the runs

  task automatic settle();
    while (!status_settled()) @(negedge clk_reg);
  endtask

  task automatic check_defaults();
    settle();
    check_register(CTRL, "reset value: ");
    check_register(LANE_ENABLE, "reset value: ");
    check_register(STATUS, "reset value: ");
  endtask

  task automatic readback_all();
    check_register(CTRL);
    check_register(LANE_ENABLE);
    check_register(GAIN);
    for (int i = 0; i < TAPS; i++) check_register(COEF_BASE + 11'(i));
    settle();
    check_register(STATUS);
  endtask

  // clears the commit handshake and ends with every lane enabled and the pipeline empty
  task automatic finish_run();
    drain();
    if (commit_state == RAISED) begin
      choose_pattern(0, 4, 1);
      send_frame(4, 1, 0);
      drain();
    end
    wait_commit_idle();
    if (lane_enable_model != ALL_LANES) write_enables(ALL_LANES);
    readback_all();
    $display("FIGURE words %0d", words_checked);
    $display("FIGURE frames %0d, lane words nonzero %0d, zero %0d, saturated low %0d, high %0d",
             frames_started, lane_words_active, lane_words_off, saturated_low, saturated_high);
    $display("FIGURE commits taken %0d, tone writes %0d, refusals %0d, lane changes in frames %0d, between %0d",
             commits_taken, tone_writes, refusals, changes_mid_frame, changes_between_frames);
    $display("FIGURE pixel resets %0d, register resets %0d, first-cycle frames %0d, clk_reg period %0.2f to %0.2f ns",
             px_resets, reg_resets, first_cycle_words, reg_seen_low, reg_seen_high);
    $display("FIGURE words dropped by pixel resets %0d", words_dropped);
    if (words_checked + words_dropped != words_taken) fail("words taken and checked differ");
  endtask

  // Every flop starts at a random value, and a pixel reset synchronizer that starts low gives the flops on
  // the lanes' gated clocks no reset edge, so a lane could begin with a random coefficient copy. The pixel
  // domain is let out of reset for two edges and reset again to avoid that.
  task automatic power_on();
    #0.2;
    rst_px_n  = 1'b0;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_px);
    @(negedge clk_px);
    rst_px_n = 1'b1;
    repeat (2) @(posedge clk_px);
    @(negedge clk_px);
    rst_px_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    judged = 1'b1;
    repeat (2) @(posedge clk_reg);
    @(negedge clk_px);
    rst_px_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    quiet_since = $realtime;
  endtask

  // Runs

  task automatic run_frames();
    int sizes [6][2] = '{'{4, 1}, '{LINE_WORDS, 10}, '{4, 10}, '{LINE_WORDS, 1}, '{5, 5}, '{LINE_WORDS - 1, 3}};
    int count = 1000;
    init_tables();

    // defaults first, then a new set before most frames and in the middle of some
    for (int f = 0; f < count; f++) begin
      int words = f < 6 ? sizes[f][0] : random_words();
      int lines = f < 6 ? sizes[f][1] : 1 + $urandom_range(9);
      int gap   = $urandom_range(3) == 0 ? 0 : 5 + $urandom_range(50);
      int action = f > 0 && $urandom_range(3) == 0 ? ACTION_COMMIT : NO_ACTION;
      if (f > 0 && $urandom_range(1)) new_set();
      if (f == count / 2) load_table($urandom_range(LANES - 1), 256);
      choose_pattern(f < 14 ? f % 7 : $urandom_range(6), words, lines);
      repeat ($urandom_range(40)) @(negedge clk_px);
      send_frame(words, lines, gap, action, $urandom_range(words * lines - 1));
    end
    drain();
    if (saturated_low == 0 || saturated_high == 0) fail("no result saturated at 0 or at 255");
  endtask

  task automatic run_registers();
    logic [10:0] unmapped [$];
    logic [31:0] value;
    int lane = LANES - 1;

    // unmapped addresses read 0, ignore writes and raise no error
    for (int a = 11'h004; a < 11'h010; a++) unmapped.push_back(11'(a));
    unmapped.push_back(COEF_BASE + TAPS);
    unmapped.push_back(11'h0FF);
    unmapped.push_back(11'h080);
    unmapped.push_back(tone_address(LANES, 0));
    unmapped.push_back(tone_address(LANES, 255));
    unmapped.push_back(11'h7FF);
    unmapped.push_back(11'h600);
    for (int n = 0; n < 10; n++)
      unmapped.push_back(11'(256 * (LANES + 1) + $urandom_range(2047 - 256 * (LANES + 1))));

    // and every address one bit away from a mapped one
    for (int a = 0; a < COEF_BASE + TAPS + 3 * LANES; a++) begin
      int          table_index = a - COEF_BASE - TAPS;
      logic [10:0] mapped = a < COEF_BASE + TAPS ? 11'(a) : tone_address(table_index / 3, 127 * (table_index % 3));
      if (mapped >= 11'h004 && mapped < COEF_BASE) continue;
      for (int b = 0; b < 11; b++) begin
        logic [10:0] neighbour = mapped ^ (11'd1 << b);
        if (neighbour > 11'h003 && !is_coef(neighbour) && tone_lane(neighbour) < 0) unmapped.push_back(neighbour);
      end
    end
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF, 0);
      write_register(unmapped[i], 32'h0, 0);
      read_register(unmapped[i], value, 0);
      if (value !== 32'h0) fail($sformatf("unmapped register %h read %h", unmapped[i], value));
    end
    check_defaults();

    // tables and every register class read back
    init_tables();
    for (int i = 0; i < TAPS; i++) write_register(COEF_BASE + 11'(i), $urandom);
    write_register(GAIN, $urandom);
    for (int n = 0; n < 4; n++) begin
      write_enables(LANES'($urandom));
      check_register(LANE_ENABLE);
    end
    write_enables(ALL_LANES);
    readback_all();
    foreach (unmapped[i]) write_register(unmapped[i], i % 2 == 0 ? 32'hFFFF_FFFF : 32'h0, 0);
    readback_all();

    // default set before any commit
    choose_pattern(6, 16, 6);
    send_frame(16, 6, 20);

    // a tone access to a closed table is refused and changes nothing
    write_register(tone_address(lane, 7), $urandom, 1);
    read_register(tone_address(lane, 7), value, 1);
    load_table(lane, 4, 1'b0);
    check_register(tone_address(lane, 7), "open table: ");
    write_enables(ALL_LANES);
    write_register(tone_address(lane, 7), $urandom, 1);
    read_register(tone_address(lane, 9), value, 1);

    // a commit stays pending while no frame starts; the shadow set is locked meanwhile
    for (int i = 0; i < TAPS; i++) write_register(COEF_BASE + 11'(i), 32'(int'($urandom_range(511)) - 256));
    write_register(GAIN, $urandom_range(2000));
    write_register(CTRL, 32'h1);
    check_register(CTRL, "commit pending: ");
    write_register(COEF_BASE + 11'd3, $urandom, 1);
    write_register(GAIN, $urandom, 1);
    write_register(CTRL, 32'h1, 0);
    check_register(COEF_BASE + 11'd3, "locked shadow: ");
    check_register(GAIN, "locked shadow: ");
    repeat (3000) @(posedge clk_px);
    settle();
    check_register(CTRL, "commit still pending: ");
    check_register(STATUS, "commit still pending: ");
    choose_pattern(3, 8, 7);
    send_frame(8, 7, 10);
    wait_commit_idle();
    check_register(STATUS);

    // frames with new sets
    for (int f = 0; f < 40; f++) begin
      new_set();
      random_frame();
    end
    drain();
  endtask

  task automatic run_lanes();
    logic [31:0] value;
    init_tables();
    frame_stream(2);

    // each lane in turn: disabled between frames, loaded, enabled again
    for (int l = 0; l < LANES; l++) begin
      write_enables(lane_enable_model & ~(LANES'(1) << l));
      frame_stream(1);
      wait_open(l);
      fill_table(l, 256);
      frame_stream(1);
      write_enables(ALL_LANES);
      frame_stream(1);
    end

    // disabled in mid-frame: the lane stays active to the frame's end, then its table opens
    action_lane = $urandom_range(LANES - 1);
    choose_pattern(6, 64, 10);
    fork
      send_frame(64, 10, 5, ACTION_DISABLE, 40);
      begin
        wait (!lane_enable_model[action_lane]);
        repeat (4) @(negedge clk_reg);
        settle_on_pixel_side();
        read_register(STATUS, value);
        if (frame_open) begin
          if (!value[8 + action_lane] || value[4 + action_lane])
            fail($sformatf("STATUS %h in mid-frame after lane %0d was disabled, expected it active and closed",
                           value, action_lane));
          write_register(tone_address(action_lane, $urandom_range(255)), $urandom, 1);
          if (!frame_open) fail("testbench: the frame ended before the mid-frame tone access");
        end else fail("testbench: the frame ended before the mid-frame STATUS read");
      end
    join
    wait_open(action_lane);
    fill_table(action_lane, 32);
    frame_stream(1);

    // tone reads offered back to back from the moment a lane is disabled in mid-frame
    for (int n = 0; n < 6; n++) begin
      action_lane = $urandom_range(LANES - 1);
      choose_pattern(6, 16, 3);
      fork
        send_frame(16, 3, n % 2 == 0 ? 0 : 30, ACTION_DISABLE, 30 + $urandom_range(16));
        begin
          wait (!lane_enable_model[action_lane]);
          for (int tries = 0; ; tries++) begin
            if (tries > 5000) fail($sformatf("lane %0d's table never opened", action_lane));
            bus_request(READ, tone_address(action_lane, $urandom_range(255)), '0, -1, "");
            if (!bus_error) break;
          end
        end
      join
      wait_open(action_lane);
      write_enables(ALL_LANES);
      frame_stream(1);
    end

    // enabled in mid-frame: the lane stays off to the frame's end
    choose_pattern(6, 32, 10);
    send_frame(32, 10, 5, ACTION_ENABLE, 100);
    frame_stream(2);

    // quick toggles: disable and enable at once leaves the table closed and the lane on
    for (int n = 0; n < 4; n++) begin
      int lane = $urandom_range(LANES - 1);
      write_enables(lane_enable_model & ~(LANES'(1) << lane));
      write_enables(lane_enable_model | (LANES'(1) << lane));
      write_register(tone_address(lane, $urandom_range(255)), $urandom, 1);
      check_register(STATUS);
      frame_stream(1);
    end

    // Enable and disable at once from an open table, with frames running: the table must not open
    // again before the pixel side has taken the enable back, so tone writes that get in must neither
    // collide with the lane's reads nor change what a frame with the lane active sees.
    for (int n = 0; n < 4; n++) begin
      int lane = $urandom_range(LANES - 1);
      write_enables(lane_enable_model & ~(LANES'(1) << lane));
      wait_open(lane);
      fork
        frame_stream(2);
        begin
          write_enables(lane_enable_model | (LANES'(1) << lane));
          write_enables(lane_enable_model & ~(LANES'(1) << lane));
          for (int i = 0; i < 24; i++)
            write_register(tone_address(lane, $urandom_range(255)), $urandom, i == 0 ? 1 : -1);
        end
      join
      wait_open(lane);
      write_enables(ALL_LANES);
    end

    // random enables and table loads beside a stream of frames
    fork
      frame_stream(300);
      control_stream(400);
    join

    // every lane off
    write_enables('0);
    frame_stream(2);
    for (int l = 0; l < LANES; l++) wait_open(l);
    settle();
    check_register(STATUS, "every lane off: ");
    write_enables(ALL_LANES);
    frame_stream(2);
    if (changes_mid_frame == 0 || changes_between_frames == 0)
      fail("lane changes not seen both in and between frames");
  endtask

  // the pixel side has had time to see a change made on the bus, with a frame left open
  task automatic settle_on_pixel_side();
    realtime deadline = $realtime + settle_time();
    while ($realtime < deadline) @(negedge clk_reg);
  endtask

  task automatic run_bypass();
    init_tables();
    frame_stream(2);
    for (int round = 0; round < 3; round++) begin
      @(negedge clk_px);
      reset_pixel(6, round % 2 == 0 ? 1 : 0);
      repeat (5) @(negedge clk_px);
      for (int f = 0; f < (round % 2 == 0 ? 150 : 20); f++) begin
        if ($urandom_range(1)) new_set();
        repeat ($urandom_range(30)) @(negedge clk_px);
        random_frame();
      end
      drain();
    end
  endtask

  task automatic run_reset_px();
    logic [31:0] value;
    int lane = LANES - 1;
    init_tables();
    new_set();
    frame_stream(2);

    // A commit raised in mid-frame and kept through a reset in the same frame, or none pending; the next
    // frame is offered in the first cycle after the reset and takes the commit or the defaults.
    for (int n = 0; n < 40; n++) begin
      wait_commit_idle();
      settle_on_pixel_side();
      choose_pattern(6, 40, 6);
      send_frame(40, 6, 10, n % 2 == 0 ? ACTION_COMMIT_RESET : ACTION_PX_RESET, 30 + $urandom_range(150), 1'b0,
                 2 + $urandom_range(18));
      if (n % 2 == 0 && commit_state != RAISED) fail("testbench: no commit pending through the pixel reset");
      random_frame(NO_ACTION, 1'b1);
      drain();
    end

    // a tone access during the reset is refused once the table has closed
    write_enables(lane_enable_model & ~(LANES'(1) << lane));
    wait_open(lane);
    check_register(tone_address(lane, 11));
    @(negedge clk_px);
    rst_px_n = 1'b0;
    px_resets++;
    repeat (2) @(posedge clk_reg);
    table_state[lane] = CLOSED;
    write_register(tone_address(lane, 11), $urandom, 1);
    read_register(tone_address(lane, 11), value, 1);
    check_register(STATUS, "pixel reset: ");
    @(negedge clk_px);
    rst_px_n = 1'b1;
    table_state[lane] = UNKNOWN;
    wait_open(lane);
    check_register(tone_address(lane, 11), "after a refused write: ");

    // an access already issued to port A completes through the reset
    for (int n = 0; n < 4; n++) begin
      logic [10:0] address = tone_address(lane, $urandom_range(255));
      logic [31:0] data = $urandom;
      fork
        if (n % 2 == 0) write_register(address, data, 0);
        else begin
          read_register(address, value, 0);
          if (value !== 32'(tone_model[lane][address[7:0]]))
            fail($sformatf("tone read through a pixel reset gave %h, expected %h", value,
                           tone_model[lane][address[7:0]]));
        end
        begin
          @(bus_seen);
          @(negedge clk_px);
          rst_px_n = 1'b0;
          px_resets++;
        end
      join
      repeat (2 + $urandom_range(10)) @(negedge clk_px);
      rst_px_n = 1'b1;
      wait_open(lane);
      check_register(address, "after an access through a pixel reset: ");
    end
    write_enables(ALL_LANES);

    // resets in and between frames, with and without a commit pending, and frames offered at once or later
    for (int n = 0; n < 160; n++) begin
      if ($urandom_range(1)) new_set();
      settle_on_pixel_side();
      if ($urandom_range(3) == 0) begin
        reset_pixel(2 + $urandom_range(18));
      end else begin
        random_frame(ACTION_PX_RESET, 1'b0, 2 + $urandom_range(18));
      end
      if ($urandom_range(2) == 0) repeat ($urandom_range(40)) @(negedge clk_px);
      random_frame(NO_ACTION, last_drive == $realtime);
      frame_stream(1);
    end
    if (first_cycle_words == 0) fail("no frame was offered in the first cycle after a pixel reset");
  endtask

  // Register reset. It counts as a control change, since it drops the handshake requests. Requests in
  // flight are abandoned, and a commit not yet taken lapses, because no frame starts before the pixel
  // side has seen the request fall. Until the register domain has seen the commit acknowledge low, a
  // commit reads as pending and shadow writes are refused, which the TAKEN state allows.
  function automatic void register_reset_model();
    reg_resets++;
    lane_enable_model = ALL_LANES;
    for (int l = 0; l < LANES; l++) table_state[l] = CLOSED;
    commit_state = TAKEN;
  endfunction

  // Requests around the reset: 1 a COEF read seen just before it and held through it, 2 a LANE_ENABLE
  // read offered in the first cycle after it, 3 a CTRL read offered then, 4 a GAIN write held through it,
  // which the register domain refuses while it has not yet seen the commit acknowledge low
  task automatic reset_register(int cycles, int held);
    control_begin();
    wait (!bus_busy);
    if (held == 1 || held == 4) begin
      fork
        if (held == 1) check_register(COEF_BASE + 11'($urandom_range(TAPS - 1)), "held through a register reset: ");
        else           write_register(GAIN, $urandom, -1);
        begin
          @(bus_seen);
          @(negedge clk_reg);
          rst_reg_n = 1'b0;
          register_reset_model();
          repeat (cycles) @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end
      join
    end else begin
      @(negedge clk_reg);
      rst_reg_n = 1'b0;
      register_reset_model();
      repeat (cycles) @(negedge clk_reg);
      rst_reg_n = 1'b1;
      bus_free_at = $realtime;
      if (held == 2) check_register(LANE_ENABLE, "first cycle after a register reset: ");
      if (held == 3) check_register(CTRL, "first cycle after a register reset: ");
    end
    control_end();
  endtask

  task automatic run_reset_reg();
    int lane = LANES - 1;
    init_tables();
    new_set();
    frame_stream(1);

    // a commit that no frame took lapses; the shadow set is kept and can be committed again
    wait_commit_idle();
    new_set();
    repeat (50) @(negedge clk_reg);
    reset_register(5, 0);
    settle();
    check_register(CTRL, "lapsed commit: ");
    readback_all();
    frame_stream(1);
    write_register(CTRL, 32'h1);
    frame_stream(1);

    // resets in mid-traffic, with lanes off and requests held through them or offered right after
    for (int n = 0; n < 120; n++) begin
      fork
        frame_stream(3);
        begin
          repeat ($urandom_range(400)) @(negedge clk_reg);
          if ($urandom_range(1)) write_enables(LANES'($urandom));
          if ($urandom_range(1) && commit_state != RAISED) begin
            wait_commit_idle();
            for (int i = 0; i < TAPS; i++) write_register(COEF_BASE + 11'(i), $urandom);
          end
          repeat ($urandom_range(400)) @(negedge clk_reg);
          reset_register(2 + $urandom_range(8), n % 3);
          check_register(LANE_ENABLE, "after a register reset: ");
          check_register(GAIN, "shadow gain after a register reset: ");
          write_register(tone_address(lane, $urandom_range(255)), $urandom, 1);
          readback_all();
          new_set();
        end
      join
    end

    // With no commit raised, CTRL must read 0 and a shadow write must be taken as soon as the bus is usable
    frame_stream(1);
    $display("FIGURE words %0d and register resets %0d before the reset-value cases", words_checked, reg_resets);
    wait_commit_idle();
    settle();
    reset_register(4, 3);
    settle();
    reset_register(4, 4);
    check_register(GAIN, "write held through a register reset: ");
  endtask

  // A pixel reset after a frame's first line and two words of its second, and the rest of the frame from
  // the start of its third line, without in_sof. Those words start a frame of their own, so their first
  // two lines must see no row of the line store.
  task automatic run_reset_px_resume();
    init_tables();
    frame_stream(1);
    for (int words = 4; words <= 12; words++)
      for (int delay = 3; delay <= 10; delay++) begin
        repeat ($urandom_range(20)) @(negedge clk_px);
        choose_pattern(7, words, 4);
        send_frame(words, 4, $urandom_range(1) ? 0 : 20, ACTION_PX_RESET_RESUME, words + 1, 1'b0,
                   1 + $urandom_range(7), 2, delay);
        drain();
      end
    frame_stream(2);
  endtask

  // A frame waits at the input through a pixel reset, or is offered as it ends, and is taken on the first
  // edge at which in_ready is high. Every word taken must come out through the lanes' tone tables.
  task automatic run_reset_px_first();
    int frames = 24;
    init_tables();
    frame_stream(1);
    for (int n = 0; n < frames; n++) begin
      int words = 4 + $urandom_range(12), lines = 2 + $urandom_range(4);
      int cycles = 1 + $urandom_range(9), waiting = $urandom_range(cycles - 1);
      choose_pattern(7, words, lines);
      settle_on_pixel_side();
      @(negedge clk_px);
      rst_px_n = 1'b0;
      px_resets++;
      repeat (cycles - waiting) @(negedge clk_px);
      last_drive = $realtime;
      fork
        send_frame(words, lines, $urandom_range(1) ? 0 : 20, NO_ACTION, -1, 1'b1);
        begin
          repeat (waiting) @(negedge clk_px);
          rst_px_n = 1'b1;
        end
      join
      drain();
    end
    if (first_cycle_words < frames)
      fail($sformatf("%0d of %0d frames taken on the first edge with in_ready high", first_cycle_words, frames));
    frame_stream(2);
  endtask

  // committed set that averages the window, so that no result saturates and any changed tap shows
  function automatic void average_set(output int coef [TAPS], output int gain);
    int total = 0;
    for (int i = 0; i < TAPS; i++) begin
      coef[i] = i == 12 ? 64 + $urandom_range(64) : $urandom_range(20);
      total  += coef[i];
    end
    gain = 65536 / total;
  endfunction

  task automatic write_until_taken(logic [10:0] address, logic [31:0] data);
    for (int tries = 0; ; tries++) begin
      if (tries > 50) fail($sformatf("write to %h refused %0d times after a register reset", address, tries));
      write_register(address, data, -1);
      if (!bus_error) break;
    end
  endtask

  // A register reset 1 ps after the first word of a frame that takes a commit, then shadow writes repeated
  // until they are taken: every COEF from tap 24 down, offered 1 to 4 clk_reg cycles after the release, or
  // GAIN, offered at once. The frame must run on the committed set whole, and the next commit carries the
  // new values. Each round moves clk_reg's phase against clk_px by a random fraction of its period.
  task automatic run_reset_reg_take(bit gain_only, real reset_ns, int rounds);
    init_tables();
    frame_stream(1);
    for (int n = 0; n < rounds; n++) begin
      int coef [TAPS];
      int gain, delay;
      wait_commit_idle();
      average_set(coef, gain);
      for (int i = 0; i < TAPS; i++) write_register(COEF_BASE + 11'(i), 32'(coef[i]));
      write_register(GAIN, 32'(gain));
      write_register(CTRL, 32'h1);
      @(posedge clk_reg);
      reg_slip = reg_period * real'($urandom_range(999)) / 1000.0;
      delay    = gain_only ? 0 : 1 + $urandom_range(3);
      choose_pattern(7, 6, 6);
      fork
        send_frame(6, 6, $urandom_range(1) ? 0 : 20);
        begin
          @(frame_started);
          #0.001;
          control_busy++;
          rst_reg_n = 1'b0;
          register_reset_model();
          #(reset_ns);
          rst_reg_n = 1'b1;
          repeat (delay) @(negedge clk_reg);
          bus_free_at = $realtime;
          if (gain_only) write_until_taken(GAIN, 32'(gain / 2 + $urandom_range(gain / 4)));
          else for (int t = TAPS - 1; t >= 0; t--) write_until_taken(COEF_BASE + 11'(t), $urandom);
          control_end();
        end
      join
      drain();

      wait_commit_idle();
      write_register(CTRL, 32'h1);
      choose_pattern(7, 6, 6);
      send_frame(6, 6, 0);
      drain();
    end
  endtask

  // Lane l is off while a frame of 12 lines is cut by a pixel reset in its third line. The rest of the frame
  // follows from the start of its fourth line without in_sof, one word in about four cycles, and every lane
  // is enabled after two of those lines. Once lane l is on, every row from the first of those lines exists.
  task automatic run_reset_px_enable(int rounds);
    int words_on = 0;
    init_tables();
    frame_stream(1);
    for (int n = 0; n < rounds; n++) begin
      int lane = n % LANES, words = 6 + $urandom_range(5), taken;
      write_enables(ALL_LANES & ~(LANES'(1) << lane));
      choose_pattern(7, words, 12);
      fork
        send_frame(words, 12, 75, ACTION_PX_RESET_RESUME, 2 * words + $urandom_range(words - 1), 1'b0,
                   1 + $urandom_range(7), 3, 3 + $urandom_range(7));
        begin
          wait (lanes_follow && frame_line == 2);
          write_enables(ALL_LANES);
          while ($realtime < enable_certain_at) @(posedge clk_px);
          taken = words_taken;
        end
      join
      drain();
      if (words_taken - taken < 4 * words)
        fail($sformatf("testbench: lane %0d was on for only %0d of the words after the pixel reset", lane,
                       words_taken - taken));
      words_on += words_taken - taken;
    end
    $display("FIGURE words after a pixel reset with the enabled lane on %0d in %0d frames", words_on, rounds);
    frame_stream(1);
  endtask

  // Lane l is disabled with no frame open and every lane active, and a register reset of 0.4 ns falls at
  // a time swept over the six clk_px cycles after the write's reg_ack. The write is offered again as the
  // reset ends, STATUS is read until the table shows open, and from then on every access to the table must
  // be taken until the lane is enabled again. A frame then checks the lane with its new entries.
  task automatic run_reset_reg_disable(int steps);
    init_tables();
    frame_stream(1);
    for (int step = 0; step < steps; step++) begin
      int lane = $urandom_range(LANES - 1);
      realtime offset = 6.0 * px_period * real'(step) / real'(steps);
      logic [LANES-1:0] disabled = ALL_LANES & ~(LANES'(1) << lane);
      int acks;
      string what;
      settle();
      @(posedge clk_reg);
      reg_slip = reg_period * real'($urandom_range(999)) / 1000.0;
      acks = acks_seen;

      // a write whose acknowledge the reset cuts is held and served after it, as the same write offered again
      fork
        write_enables(disabled);
        begin
          @(posedge reg_ack);
          #(offset);
          control_busy++;
          rst_reg_n = 1'b0;
          register_reset_model();
          #0.4;
          rst_reg_n = 1'b1;
          if (acks_seen != acks) begin
            wait (!bus_busy);
            bus_free_at = $realtime;
            write_enables(disabled);
          end
          control_end();
        end
      join

      wait_open(lane);
      what = $sformatf("table open after a register reset %0.2f ns after reg_ack: ", offset);
      for (int n = 0; n < 12; n++) begin
        logic [10:0] address = tone_address(lane, n == 0 ? 0 : $urandom_range(255));
        bus_request(WRITE, address, $urandom, 0, what);
        if (n % 3 == 2) check_register(address, what);
      end
      settle();
      check_register(STATUS, what);

      write_enables(ALL_LANES);
      write_register(tone_address(lane, $urandom_range(255)), $urandom, 1);
      choose_pattern(7, 6, 6);
      send_frame(6, 6, 0);
      drain();
    end
    frame_stream(1);
  endtask

  task automatic run_clocks();
    init_tables();
    fork
      frame_stream(600);
      control_stream(900);
    join
    if (reg_seen_low >= px_period || reg_seen_high <= px_period)
      fail("clk_reg did not run both faster and slower than clk_px");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("px_period_ns=%f", px_period));
    void'($value$plusargs("reg_period_ns=%f", reg_nominal));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    reg_period = reg_nominal;
    reg_low    = reg_nominal;
    reg_high   = reg_nominal;

    // the reset runs drift by a fifth either way; clocks sweeps clk_reg from well above clk_px to well below
    if (test == "reset_px" || test == "reset_reg") begin
      reg_low  = 0.8 * reg_nominal;
      reg_high = 1.2 * reg_nominal;
      reg_step = 1.0005;
    end else if (test == "clocks") begin
      reg_low  = 0.4 * px_period;
      reg_high = 3.0 * px_period;
      reg_step = 1.002;
    end

    power_on();
    check_defaults();

    case (test)
      "frames":          run_frames();
      "registers":       run_registers();
      "lanes":           run_lanes();
      "bypass":          run_bypass();
      "reset_px":        run_reset_px();
      "reset_reg":       run_reset_reg();
      "reset_px_resume": run_reset_px_resume();
      "reset_px_first":  run_reset_px_first();
      "reset_reg_coef":  run_reset_reg_take(1'b0, 2.56, 32);
      "reset_reg_gain":  run_reset_reg_take(1'b1, 0.4, 32);
      "reset_px_enable": run_reset_px_enable(8 * LANES);
      "reset_reg_disable", "reset_reg_disable_slow": run_reset_reg_disable(240);
      "clocks":          run_clocks();
      default:           fail({"unknown test ", test});
    endcase

    finish_run();
    passed = 1'b1;
    $finish;
  end

  // printed from a final block so that it stays the last line
  final if (passed) $display("BENCH PASS");
endmodule
