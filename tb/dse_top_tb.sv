`timescale 1ns/1ps

module dse_top_tb;
  import dse_pkg::*;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;
  localparam int IN_DEPTH = 16384;
  localparam int OUT_DEPTH = 65536;
  localparam int CFG_DEPTH = 256;
  localparam int STALL_LIMIT = 5000;
  localparam longint WATCHDOG_CYCLES = 600000;

  // clocks
  real period_ns;
  realtime edge_time;
  logic clk;
  logic ctrl_clk;
  longint cycle;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    ctrl_clk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      edge_time = $realtime;
      cycle = cycle + 1;
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic rst_n;
  logic ctrl_rst_n;
  logic [255:0] in_data;
  logic in_valid;
  logic [1:0] in_lane;
  logic in_last;
  logic [3:0] in_ready;
  logic [255:0] out_data;
  logic [3:0] out_slot_valid;
  logic [31:0] out_status;
  logic out_status_valid;
  logic out_valid;
  logic out_ready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  dse_top dut (
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_lane(in_lane),
    .in_last(in_last),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_slot_valid(out_slot_valid),
    .out_status(out_status),
    .out_status_valid(out_status_valid),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // failures
  int errors = 0;
  bit verbose = 1'b0;
  string test;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at cycle %0d: %s", cycle, reason);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, WATCHDOG_CYCLES));
    finish_run();
  end

  // random numbers of the bench's own, so that a run repeats on any simulator
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ports change only at clock edges
  bit edges_checked = 1'b0;

  always @(in_ready or out_valid or out_slot_valid or out_status_valid or out_status or out_data
           or s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready
           or s_axi_rvalid or s_axi_rdata or s_axi_rresp or irq) begin
    if (edges_checked && $realtime != edge_time) begin
      fail($sformatf("an output port changed at %0t, between clock edges", $realtime));
    end
  end

  // case files
  logic [263:0] in_mem [0:IN_DEPTH-1];
  logic [79:0] out_mem [0:OUT_DEPTH-1];
  logic [43:0] cfg_mem [0:CFG_DEPTH-1];

  int lane_beats [4][$];
  logic [71:0] expected_words [4][$];
  logic [63:0] expected_status [4][$];
  int words_seen [4];
  int lane_total [4];
  int expected_settled [4][$];

  // lanes whose input stops at a marked beat until their output settles
  localparam int PAUSE_QUIET = 200;
  bit lane_paused [4];
  int pause_quiet [4];
  int pause_words [4];

  // input stream, driven at the falling edge from the registered in_ready
  bit drive_on = 1'b0;
  bit input_gaps = 1'b0;
  int offer_lane = -1;
  int round_robin;
  longint beats_sent;

  always @(negedge clk) begin
    int lane;
    bit found;
    found = 1'b0;
    lane = 0;
    if (drive_on && offer_lane >= 0 && lane_beats[offer_lane].size() > 0 && !lane_paused[offer_lane]) begin
      found = 1'b1;
      lane = offer_lane;
    end else if (drive_on && !(input_gaps && random32() % 3 == 0)) begin
      for (int step = 0; step < 4; step++) begin
        if (!found && in_ready[(round_robin + step) % 4] && lane_beats[(round_robin + step) % 4].size() > 0
            && !lane_paused[(round_robin + step) % 4]) begin
          found = 1'b1;
          lane = (round_robin + step) % 4;
        end
      end
    end
    if (found) begin
      in_valid = 1'b1;
      in_lane = 2'(lane);
      in_data = in_mem[lane_beats[lane][0]][255:0];
      in_last = in_mem[lane_beats[lane][0]][258];
      if (in_ready[lane]) begin
        if (in_mem[lane_beats[lane][0]][259]) begin
          lane_paused[lane] = 1'b1;
          pause_quiet[lane] = 0;
          pause_words[lane] = words_seen[lane];
        end
        void'(lane_beats[lane].pop_front());
        round_robin = (lane + 1) % 4;
        beats_sent++;
        if (offer_lane == lane) begin
          offer_lane = -1;
        end
      end
    end else begin
      in_valid = 1'b0;
      in_lane = 2'(random32());
      in_last = random32() % 2 == 1;
      for (int part = 0; part < 8; part++) begin
        in_data[32 * part +: 32] = random32();
      end
    end
  end

  // row words out once a paused lane settles
  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_paused[lane]) begin
        pause_quiet[lane] = words_seen[lane] == pause_words[lane] ? pause_quiet[lane] + 1 : 0;
        pause_words[lane] = words_seen[lane];
        if (pause_quiet[lane] == PAUSE_QUIET) begin
          if (expected_settled[lane].size() == 0) begin
            fail($sformatf("lane %0d: a pause that the case does not expect", lane));
          end else if (words_seen[lane] < expected_settled[lane][0]) begin
            fail($sformatf("lane %0d: %0d row words out while its input stopped, expected %0d", lane, words_seen[lane],
                           expected_settled[lane][0]));
          end
          if (expected_settled[lane].size() != 0) begin
            void'(expected_settled[lane].pop_front());
          end
          lane_paused[lane] = 1'b0;
        end
      end
    end
  end

  // output stream: back-pressure, hold rule, slots and statuses
  bit monitor_on = 1'b0;
  int ready_mode = 0;
  int ready_run;
  bit held;
  logic [255:0] held_data;
  logic [3:0] held_slots;
  logic [31:0] held_status;
  logic held_status_valid;
  longint words_received;
  longint statuses_received;
  longint expected_pages_out;
  longint expected_pages_bad;
  longint expected_dropped;
  longint expected_rows;

  // words on slot 0 from its first to its last, for a lane that must emit in every cycle
  bit gap_on = 1'b0;
  longint gap_words;
  longint gap_first;
  longint gap_last;

  bit measure_on = 1'b0;
  bit measure_started;
  bit measure_ended;
  longint measure_count;
  longint measure_total;
  longint measure_start_count;
  longint measure_end_count;
  longint measure_start_cycle;
  longint measure_end_cycle;

  function automatic bit next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return random32() % 4 != 0;
      2: return random32() % 4 == 0;
      3: begin
        if (ready_run == 0) begin
          ready_run = random_range(1, 200);
          out_ready = ~out_ready;
        end
        ready_run--;
        return out_ready;
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(negedge clk) begin
    out_ready = next_ready();
    if (monitor_on) begin
      check_output();
    end
  end

  task automatic check_output();
    int lane;
    int slots;
    logic [71:0] expected;
    logic [63:0] word;
    logic [63:0] status_entry;
    if (out_valid !== (|out_slot_valid || out_status_valid)) begin
      fail($sformatf("out_valid %b with slot valid %b and status valid %b", out_valid, out_slot_valid, out_status_valid));
    end
    if (held && (out_valid !== 1'b1 || out_slot_valid !== held_slots || out_status_valid !== held_status_valid
                 || (held_status_valid && out_status !== held_status))) begin
      fail("the output beat changed while out_ready was low");
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (held && held_slots[slot] && out_data[64 * slot +: 64] !== held_data[64 * slot +: 64]) begin
        fail($sformatf("slot %0d data changed while out_ready was low", slot));
      end
    end
    held = out_valid && !out_ready;
    held_data = out_data;
    held_slots = out_slot_valid;
    held_status = out_status;
    held_status_valid = out_status_valid;
    slots = 0;
    if (out_valid && out_ready) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (out_slot_valid[slot]) begin
          word = out_data[64 * slot +: 64];
          slots++;
          words_received++;
          if (expected_words[slot].size() == 0) begin
            fail($sformatf("slot %0d: row word %h beyond the expected rows", slot, word));
          end else begin
            expected = expected_words[slot].pop_front();
            for (int k = 0; k < 8; k++) begin
              if (expected[64 + k] && word[8 * k +: 8] !== expected[8 * k +: 8]) begin
                fail($sformatf("slot %0d word %0d: got %h, expected %h (byte mask %h)", slot, words_seen[slot],
                               word, expected[63:0], expected[71:64]));
                break;
              end
            end
          end
          words_seen[slot]++;
        end
      end
      if (out_status_valid) begin
        lane = out_status[1:0];
        statuses_received++;
        if (expected_status[lane].size() == 0) begin
          fail($sformatf("lane %0d: status %h beyond the expected pages", lane, out_status));
        end else begin
          status_entry = expected_status[lane].pop_front();
          if (out_status !== status_entry[31:0]) begin
            fail($sformatf("lane %0d: status %h, expected %h (sequence %h rows %0d dropped %0d malformed %0d)", lane,
                           out_status, status_entry[31:0], status_entry[31:17], status_entry[16:8], status_entry[7:3],
                           status_entry[2]));
          end
          if (words_seen[lane] < int'(status_entry[63:32])) begin
            fail($sformatf("lane %0d: status of sequence %h after %0d row words, before its rows ended at %0d", lane,
                           status_entry[31:17], words_seen[lane], status_entry[63:32]));
          end
          expected_pages_out++;
          expected_pages_bad += status_entry[2];
          expected_dropped += status_entry[7:3];
          expected_rows += status_entry[16:8];
        end
      end
    end
    if (gap_on && out_valid && out_ready && out_slot_valid[0]) begin
      if (gap_words == 0) begin
        gap_first = cycle;
      end
      gap_last = cycle;
      gap_words++;
    end
    // the middle 90% of the phase's row words
    if (measure_on) begin
      measure_count += slots;
      if (!measure_started && measure_count >= measure_total / 20) begin
        measure_started = 1'b1;
        measure_start_cycle = cycle;
        measure_start_count = measure_count;
      end else if (measure_started && !measure_ended && measure_count >= measure_total - measure_total / 20) begin
        measure_ended = 1'b1;
        measure_end_cycle = cycle;
        measure_end_count = measure_count;
      end
    end
  endtask

  // control interface, driven at the falling clk edge ahead of each ctrl_clk rise
  bit axi_abort = 1'b0;
  longint ctrl_ticks;
  longint last_b_tick;
  longint last_r_tick;
  logic [31:0] shadow [int];

  task automatic ctrl_tick();
    @(negedge clk);
    while (ctrl_clk) begin
      @(negedge clk);
    end
  endtask

  always @(negedge clk) begin
    if (!ctrl_clk) begin
      ctrl_ticks++;
    end
  end

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               input int aw_delay, input int w_delay, input int b_delay, output logic [1:0] response,
                               output bit answered);
    bit aw_done;
    bit w_done;
    bit b_held;
    logic [1:0] b_seen;
    int tick;
    answered = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_held = 1'b0;
    response = 2'bxx;
    s_axi_bready = 1'b0;
    for (tick = 0; tick < 400; tick++) begin
      ctrl_tick();
      if (axi_abort) begin
        break;
      end
      if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_seen)) begin
        fail($sformatf("write response to %h dropped or changed before bready", address));
      end
      s_axi_awvalid = !aw_done && tick >= aw_delay;
      s_axi_awaddr = s_axi_awvalid ? address : 12'(random32());
      s_axi_wvalid = !w_done && tick >= w_delay;
      s_axi_wdata = s_axi_wvalid ? data : random32();
      s_axi_wstrb = s_axi_wvalid ? strobes : 4'(random32());
      s_axi_bready = aw_done && w_done && tick >= b_delay;
      if (s_axi_bvalid && !(aw_done && w_done)) begin
        fail($sformatf("write response to %h before its address and data were taken", address));
      end
      if (s_axi_awvalid && s_axi_wvalid && (s_axi_awready !== s_axi_wready)) begin
        fail($sformatf("write to %h: address and data not taken in one cycle", address));
      end
      if (s_axi_awvalid && !s_axi_wvalid && s_axi_awready) begin
        fail($sformatf("write to %h: address taken without its data", address));
      end
      if (s_axi_wvalid && !s_axi_awvalid && s_axi_wready) begin
        fail($sformatf("write to %h: data taken without its address", address));
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1'b1;
      end
      b_held = s_axi_bvalid && !s_axi_bready;
      b_seen = s_axi_bresp;
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        answered = 1'b1;
        last_b_tick = ctrl_ticks;
        break;
      end
    end
    ctrl_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (!answered && !axi_abort) begin
      fail($sformatf("write to %h: no response", address));
    end
  endtask

  task automatic axi_read_raw(input logic [11:0] address, input int r_delay, output logic [31:0] data,
                              output logic [1:0] response, output bit answered);
    bit ar_done;
    bit r_held;
    logic [33:0] r_seen;
    int tick;
    answered = 1'b0;
    ar_done = 1'b0;
    r_held = 1'b0;
    response = 2'bxx;
    data = 'x;
    for (tick = 0; tick < 400; tick++) begin
      ctrl_tick();
      if (axi_abort) begin
        break;
      end
      if (r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_seen)) begin
        fail($sformatf("read data of %h dropped or changed before rready", address));
      end
      s_axi_arvalid = !ar_done;
      s_axi_araddr = s_axi_arvalid ? address : 12'(random32());
      s_axi_rready = ar_done && tick >= r_delay;
      if (s_axi_rvalid && !ar_done) begin
        fail($sformatf("read data of %h before its address was taken", address));
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
      end
      r_held = s_axi_rvalid && !s_axi_rready;
      r_seen = {s_axi_rresp, s_axi_rdata};
      if (s_axi_rvalid && s_axi_rready) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        answered = 1'b1;
        last_r_tick = ctrl_ticks;
        break;
      end
    end
    ctrl_tick();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (!answered && !axi_abort) begin
      fail($sformatf("read of %h: no response", address));
    end
  endtask

  function automatic string resp_name(input logic [1:0] response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = RESP_OKAY,
                           input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit answered;
    axi_write_raw(address, data, strobes, random_range(0, 1), random_range(0, 1), random_range(0, 2), response, answered);
    if (answered && response !== expected) begin
      fail($sformatf("write %h to %h: %s, expected %s", data, address, resp_name(response), resp_name(expected)));
    end
    if (answered && response == RESP_OKAY) begin
      shadow[address] = data;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit answered;
    axi_read_raw(address, random_range(0, 2), data, response, answered);
    if (answered && response !== expected) begin
      fail($sformatf("read of %h: %s, expected %s", address, resp_name(response), resp_name(expected)));
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response = RESP_OKAY);
    logic [31:0] data;
    reg_read(address, data, response);
    if (data !== expected) begin
      fail($sformatf("read of %h: %h, expected %h", address, data, expected));
    end
  endtask

  // register values after a core reset
  function automatic logic [31:0] reset_value(input logic [11:0] address);
    if (address == REG_ROW_LEN) begin
      return 32;
    end
    if (address >= REG_TABLE_BASE && address < REG_TABLE_BASE + 4 * TABLE_WORDS) begin
      return '1;
    end
    if (address == REG_STATUS) begin
      return 2;
    end
    if (address == REG_ID) begin
      return ENGINE_ID;
    end
    return 0;
  endfunction

  task automatic forget_registers();
    shadow.delete();
    expected_pages_out = 0;
    expected_pages_bad = 0;
    expected_dropped = 0;
    expected_rows = 0;
  endtask

  // resets
  task automatic power_on();
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    in_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    offer_lane = -1;
    held = 1'b0;
    ctrl_ticks = 0;
    last_b_tick = 0;
    last_r_tick = 0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    forget_registers();
    repeat (6) @(negedge clk);
    monitor_on = 1'b1;
    edges_checked = 1'b1;
  endtask

  task automatic clear_queues();
    for (int lane = 0; lane < 4; lane++) begin
      lane_beats[lane].delete();
      expected_words[lane].delete();
      expected_status[lane].delete();
      expected_settled[lane].delete();
      lane_paused[lane] = 1'b0;
      words_seen[lane] = 0;
      lane_total[lane] = 0;
    end
  endtask

  // phases
  task automatic load_phase(input string name);
    int count;
    int lane;
    drive_on = 1'b0;
    clear_queues();
    $readmemh({"tests/cases/", name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, ".out.hex"}, out_mem);
    count = int'(in_mem[0]);
    if (count <= 0 || count >= IN_DEPTH) begin
      fail($sformatf("case %s: no input beats read", name));
      count = 0;
    end
    for (int entry = 1; entry <= count; entry++) begin
      lane_beats[in_mem[entry][257:256]].push_back(entry);
    end
    count = int'(out_mem[0]);
    if (count < 0 || count >= OUT_DEPTH) begin
      fail($sformatf("case %s: expected outputs not read", name));
      count = 0;
    end
    for (int entry = 1; entry <= count; entry++) begin
      lane = out_mem[entry][73:72];
      if (out_mem[entry][76]) begin
        expected_settled[lane].push_back(int'(out_mem[entry][31:0]));
      end else if (out_mem[entry][75]) begin
        expected_status[lane].push_back(out_mem[entry][63:0]);
      end else begin
        expected_words[lane].push_back(out_mem[entry][71:0]);
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      lane_total[slot] = expected_words[slot].size();
    end
  endtask

  task automatic wait_drained();
    logic [31:0] status;
    int tries;
    for (tries = 0; tries < 2000; tries++) begin
      reg_read(REG_STATUS, status);
      if (status[1] && !status[0]) begin
        break;
      end
    end
    if (tries == 2000) begin
      fail($sformatf("the engine never drained (STATUS %h)", status));
    end
  endtask

  task automatic configure(input string name);
    int count;
    logic [11:0] address;
    logic [31:0] data;
    reg_write(REG_CTRL, 0);
    wait_drained();
    $readmemh({"tests/cases/", name, ".cfg.hex"}, cfg_mem);
    count = int'(cfg_mem[0][31:0]);
    if (count <= 0 || count >= CFG_DEPTH) begin
      fail($sformatf("case %s: no configuration read", name));
      count = 0;
    end
    if (int'(cfg_mem[0][43:32]) != NUM_TERMS) begin
      fail($sformatf("case %s was written for %0d terms, the package has %0d: rerun model/make_cases.py", name,
                     int'(cfg_mem[0][43:32]), NUM_TERMS));
      count = 0;
    end
    for (int entry = 1; entry <= count; entry++) begin
      address = cfg_mem[entry][43:32];
      data = cfg_mem[entry][31:0];
      if (!shadow.exists(address) || shadow[address] !== data) begin
        if (verbose) begin
          $display("case %s: write %h to %h", name, data, address);
        end
        reg_write(address, data);
      end
    end
  endtask

  function automatic bit phase_done();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_beats[lane].size() != 0 || expected_words[lane].size() != 0 || expected_status[lane].size() != 0
          || expected_settled[lane].size() != 0 || lane_paused[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_phase(input string name, input int limit = STALL_LIMIT);
    longint progress;
    longint previous;
    int idle;
    idle = 0;
    progress = -1;
    while (!phase_done() && idle < limit) begin
      @(negedge clk);
      previous = progress;
      progress = beats_sent + words_received + statuses_received;
      idle = progress == previous ? idle + 1 : 0;
    end
    // a stalled engine ends the run: nothing later can pass
    if (!phase_done()) begin
      for (int lane = 0; lane < 4; lane++) begin
        fail($sformatf("case %s: lane %0d stopped with %0d beats unsent, %0d row words and %0d statuses missing", name,
                       lane, lane_beats[lane].size(), expected_words[lane].size(), expected_status[lane].size()));
      end
      finish_run();
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic check_counters(input string name);
    reg_check(REG_PAGES_IN, 32'(expected_pages_out));
    reg_check(REG_PAGES_OUT, 32'(expected_pages_out));
    reg_check(REG_BLOCKS_DROPPED, 32'(expected_dropped));
    reg_check(REG_MALFORMED_PAGES, 32'(expected_pages_bad));
    reg_check(REG_ROWS_PASSED, 32'(expected_rows));
  endtask

  task automatic start_phase(input string name);
    $display("case %s starts at cycle %0d", name, cycle);
    load_phase(name);
    configure(name);
    reg_write(REG_CTRL, 1);
    drive_on = 1'b1;
  endtask

  task automatic run_phase(input string name);
    start_phase(name);
    finish_phase(name);
  endtask

  task automatic finish_phase(input string name);
    logic [31:0] status;
    wait_phase(name);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("case %s: STATUS busy after every status left", name));
    end
    check_counters(name);
    $display("case %s done: %0d row words, %0d statuses so far", name, words_received, expected_pages_out);
  endtask

  // stop traffic at a reset: what already left must match, the rest is discarded
  task automatic abandon_phase();
    drive_on = 1'b0;
    offer_lane = -1;
    clear_queues();
  endtask

  task automatic core_reset_checks(input int cycles);
    repeat (2) @(posedge clk);
    for (int edge_number = 2; edge_number <= cycles + 1; edge_number++) begin
      #(period_ns * 0.1);
      if (in_ready !== 4'b0 || out_valid !== 1'b0) begin
        fail($sformatf("core reset: in_ready %b out_valid %b %0d edges after assertion", in_ready, out_valid, edge_number));
      end
      if (edge_number >= 4 && (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        fail("core reset: the control slave takes an access while the core is in reset");
      end
      @(posedge clk);
    end
    @(posedge clk);
    held = 1'b0;
    monitor_on = 1'b1;
  endtask

  // returns when rst_n rises; a phase named here is offered from the first cycle after that, lane 0 first
  task automatic core_reset_pulse(input int cycles, input string next_phase);
    rst_n = 1'b0;
    abandon_phase();
    monitor_on = 1'b0;
    if (next_phase != "") begin
      load_phase(next_phase);
    end
    fork
      core_reset_checks(cycles);
    join_none
    #(period_ns * cycles);
    rst_n = 1'b1;
    forget_registers();
    if (next_phase != "") begin
      offer_lane = 0;
      drive_on = 1'b1;
    end
  endtask

  task automatic ctrl_reset_checks(input int ctrl_cycles);
    repeat (2) @(posedge ctrl_clk);
    for (int edge_number = 2; edge_number <= ctrl_cycles + 1; edge_number++) begin
      #(period_ns * 0.1);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
          || s_axi_rvalid !== 1'b0 || (edge_number >= 3 && irq !== 1'b0)) begin
        fail($sformatf("control reset: a control port is active %0d ctrl_clk edges after assertion", edge_number));
      end
      @(posedge ctrl_clk);
    end
  endtask

  // returns when ctrl_rst_n rises; the access in progress is abandoned
  task automatic ctrl_reset_pulse(input int ctrl_cycles);
    ctrl_rst_n = 1'b0;
    axi_abort = 1'b1;
    fork
      ctrl_reset_checks(ctrl_cycles);
    join_none
    #(2.0 * period_ns * ctrl_cycles);
    ctrl_rst_n = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_abort = 1'b0;
  endtask

  // runs
  task automatic check_reset_values();
    logic [11:0] addresses [$];
    for (int word = 0; word < 12; word++) begin
      addresses.push_back(12'(4 * word));
    end
    for (int term = 0; term < NUM_TERMS; term++) begin
      for (int part = 0; part < 4; part++) begin
        addresses.push_back(REG_TERM_BASE + 12'(16 * term + 4 * part));
      end
    end
    for (int word = 0; word < TABLE_WORDS; word++) begin
      addresses.push_back(REG_TABLE_BASE + 12'(4 * word));
    end
    foreach (addresses[number]) begin
      reg_check(addresses[number], reset_value(addresses[number]));
    end
  endtask

  task automatic run_workload(input string name, input string figure);
    real figure_value;
    measure_started = 1'b0;
    measure_ended = 1'b0;
    measure_count = 0;
    start_phase(name);
    measure_total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      measure_total += expected_words[lane].size();
    end
    measure_on = 1'b1;
    finish_phase(name);
    measure_on = 1'b0;
    if (!measure_started || !measure_ended || measure_end_cycle <= measure_start_cycle) begin
      fail($sformatf("case %s: no middle 90%% of its row words", name));
    end else begin
      figure_value = 8.0 * real'(measure_end_count - measure_start_count) / real'(measure_end_cycle - measure_start_cycle);
      $display("middle 90%% of the row words: cycles %0d to %0d, %0d slot words", measure_start_cycle + 1,
               measure_end_cycle, measure_end_count - measure_start_count);
      $display("FIGURE %s %0.3f", figure, figure_value);
      // the requirements' sustained rate: every lane emits a word in every cycle of the span
      if (measure_end_count - measure_start_count < 4 * (measure_end_cycle - measure_start_cycle)) begin
        fail($sformatf("case %s: %0.3f bytes a cycle, below 32 (%0d slot words in %0d cycles)", name, figure_value,
                       measure_end_count - measure_start_count, measure_end_cycle - measure_start_cycle));
      end
    end
  endtask

  // lane 0 alone at full speed: every cycle from its first word to its last carries a word
  task automatic run_gapless(input string name);
    longint idle;
    gap_on = 1'b1;
    gap_words = 0;
    run_phase(name);
    gap_on = 1'b0;
    idle = gap_last - gap_first + 1 - gap_words;
    $display("case %s: %0d row words on lane 0 in cycles %0d to %0d, %0d cycles without a word", name, gap_words,
             gap_first, gap_last, idle);
    if (gap_words == 0 || idle != 0) begin
      fail($sformatf("case %s: %0d cycles without a word on lane 0 while it had input", name, idle));
    end
  endtask

  // the output held while pages that fill the data buffers, a cut page and the next page arrive
  task automatic run_held(input string name);
    ready_mode = 4;
    start_phase(name);
    repeat (1000) @(negedge clk);
    ready_mode = 0;
    wait_phase(name);
    check_counters(name);
    $display("case %s done: %0d row words, %0d statuses so far", name, words_received, expected_pages_out);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [6] = '{12'h030, 12'h0F0, 12'h0FC, 12'h300, 12'h7F0, 12'hFFC};
    logic [31:0] row_lengths [5] = '{40, 136, 248, 256, 32};
    logic [31:0] key_selects [3] = '{32'h100 | (NUM_TERMS - 1), 32'h003, 32'h000};
    logic [31:0] bad_row_lengths [7] = '{0, 24, 36, 260, 264, 504, 33};
    logic [31:0] bad_key_selects [3] = '{NUM_TERMS, 15, 32'h100 | NUM_TERMS};
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_answered;
    bit read_answered;
    logic [11:0] address;

    check_reset_values();

    // unmapped addresses
    foreach (unmapped[number]) begin
      reg_check(unmapped[number], 0, RESP_DECERR);
      reg_write(unmapped[number], 32'h5A5A5A5A, RESP_DECERR);
    end
    reg_check(REG_CTRL, 0);

    // read and write every register
    reg_write(REG_CTRL, 1);
    reg_check(REG_CTRL, 1);
    reg_check(REG_STATUS, 0);
    reg_write(REG_CTRL, 0);
    reg_check(REG_STATUS, 2);
    foreach (row_lengths[number]) begin
      reg_write(REG_ROW_LEN, row_lengths[number]);
      reg_check(REG_ROW_LEN, row_lengths[number]);
    end
    foreach (key_selects[number]) begin
      reg_write(REG_KEY_SEL, key_selects[number]);
      reg_check(REG_KEY_SEL, key_selects[number]);
    end
    reg_write(REG_IRQ_ENABLE, 3);
    reg_check(REG_IRQ_ENABLE, 3);
    reg_write(REG_IRQ_ENABLE, 2);
    reg_check(REG_IRQ_ENABLE, 2);
    reg_write(REG_IRQ_ENABLE, 0);
    for (int term = 0; term < NUM_TERMS; term++) begin
      address = REG_TERM_BASE + 12'(16 * term);
      value = random32() & 32'h7FF;
      reg_write(address, value);
      reg_check(address, value);
      value = random32();
      reg_write(address + 4, value);
      reg_check(address + 4, value);
      value = random32();
      reg_write(address + 8, value);
      reg_check(address + 8, value);
      reg_check(address + 12, 0);
    end
    for (int word = 0; word < TABLE_WORDS; word++) begin
      value = random32();
      reg_write(REG_TABLE_BASE + 12'(4 * word), value);
      reg_check(REG_TABLE_BASE + 12'(4 * word), value);
    end
    // filter registers read back in turn, each differing from the one before
    for (int term = 0; term < NUM_TERMS; term++) begin
      for (int part = 0; part < 3; part++) begin
        address = REG_TERM_BASE + 12'(16 * term + 4 * part);
        reg_check(address, shadow[address]);
      end
    end
    for (int word = TABLE_WORDS - 1; word >= 0; word--) begin
      reg_check(REG_TABLE_BASE + 12'(4 * word), shadow[REG_TABLE_BASE + 12'(4 * word)]);
      if (word < NUM_TERMS) begin
        reg_check(REG_TERM_BASE + 12'(16 * word + 4), shadow[REG_TERM_BASE + 12'(16 * word + 4)]);
      end
    end

    // filter addresses past the last term and table word: DECERR, read 0, and no write lands on a used register
    for (int term = NUM_TERMS; term < 16; term++) begin
      for (int part = 0; part < 4; part++) begin
        address = REG_TERM_BASE + 12'(16 * term + 4 * part);
        reg_check(address, 0, RESP_DECERR);
        if (part == term % 4) begin
          reg_write(address, 32'h7FF, RESP_DECERR);
        end
      end
    end
    for (int word = TABLE_WORDS; word < 64; word += (word < TABLE_WORDS + 8 ? 1 : 7)) begin
      reg_check(REG_TABLE_BASE + 12'(4 * word), 0, RESP_DECERR);
      reg_write(REG_TABLE_BASE + 12'(4 * word), 32'h0, RESP_DECERR);
    end
    if (TABLE_WORDS < 64) begin
      reg_check(12'h2FC, 0, RESP_DECERR);
    end
    for (int term = 0; term < NUM_TERMS; term++) begin
      for (int part = 0; part < 3; part++) begin
        address = REG_TERM_BASE + 12'(16 * term + 4 * part);
        reg_check(address, shadow[address]);
      end
    end
    for (int word = 0; word < TABLE_WORDS; word++) begin
      reg_check(REG_TABLE_BASE + 12'(4 * word), shadow[REG_TABLE_BASE + 12'(4 * word)]);
    end

    // values out of range
    foreach (bad_row_lengths[number]) begin
      reg_write(REG_ROW_LEN, bad_row_lengths[number], RESP_SLVERR);
    end
    reg_check(REG_ROW_LEN, 32);
    reg_write(REG_KEY_SEL, 32'h105);
    foreach (bad_key_selects[number]) begin
      reg_write(REG_KEY_SEL, bad_key_selects[number], RESP_SLVERR);
    end
    reg_check(REG_KEY_SEL, 32'h105);

    // partial strobes change nothing
    reg_write(REG_ROW_LEN, 64, RESP_SLVERR, 4'h1);
    reg_write(REG_IRQ_ENABLE, 3, RESP_SLVERR, 4'hE);
    reg_write(REG_CTRL, 1, RESP_SLVERR, 4'h0);
    reg_write(REG_TERM_BASE + 4, 32'h01020304, RESP_SLVERR, 4'h7);
    reg_write(REG_TABLE_BASE + 12'(4 * (TABLE_WORDS - 1)), 32'h0, RESP_SLVERR, 4'hB);
    reg_write(REG_KEY_SEL, 32'h002, RESP_SLVERR, 4'h1);
    reg_check(REG_ROW_LEN, 32);
    reg_check(REG_IRQ_ENABLE, 0);
    reg_check(REG_CTRL, 0);
    reg_check(REG_TERM_BASE + 4, shadow[REG_TERM_BASE + 4]);
    reg_check(REG_TABLE_BASE + 12'(4 * (TABLE_WORDS - 1)), shadow[REG_TABLE_BASE + 12'(4 * (TABLE_WORDS - 1))]);
    reg_check(REG_KEY_SEL, 32'h105);

    // address and data in either order
    axi_write_raw(REG_IRQ_ENABLE, 1, 4'hF, 0, 3, 0, write_response, write_answered);
    reg_check(REG_IRQ_ENABLE, 1);
    axi_write_raw(REG_IRQ_ENABLE, 2, 4'hF, 4, 0, 1, write_response, write_answered);
    reg_check(REG_IRQ_ENABLE, 2);
    if (write_response !== RESP_OKAY) begin
      fail("write with data ahead of address not OKAY");
    end

    // a write and a read pending together: the write goes first
    fork
      axi_write_raw(REG_IRQ_ENABLE, 3, 4'hF, 0, 0, 0, write_response, write_answered);
      axi_read_raw(REG_IRQ_ENABLE, 0, data, read_response, read_answered);
    join
    if (data !== 3 || read_response !== RESP_OKAY || write_response !== RESP_OKAY) begin
      fail($sformatf("write and read together: read %h (%s), write %s, expected the written 3", data,
                     resp_name(read_response), resp_name(write_response)));
    end
    if (last_b_tick > last_r_tick) begin
      fail("write and read together: the read answered ahead of the write");
    end
    fork
      axi_write_raw(REG_ROW_LEN, 40, 4'hF, 0, 0, 0, write_response, write_answered);
      axi_read_raw(REG_ROW_LEN, 0, data, read_response, read_answered);
    join
    if (data !== 40) begin
      fail($sformatf("write and read of ROW_LEN together: read %h, expected 40", data));
    end
    reg_write(REG_IRQ_ENABLE, 0);

    // guarded writes while busy
    forget_registers();
    load_phase("regs");
    configure("regs");
    reg_write(REG_IRQ_ENABLE, 3);
    reg_write(REG_CTRL, 1);
    reg_write(REG_ROW_LEN, 32, RESP_SLVERR);
    drive_on = 1'b1;
    repeat (100) @(negedge clk);
    reg_check(REG_STATUS, 1);
    reg_write(REG_ROW_LEN, 32, RESP_SLVERR);
    reg_write(REG_KEY_SEL, 32'h102, RESP_SLVERR);
    reg_write(REG_TERM_BASE + 16 * 3, 32'h000, RESP_SLVERR);
    reg_write(REG_TERM_BASE + 16 * 3 + 4, 32'h1, RESP_SLVERR);
    reg_write(REG_TABLE_BASE + 12'(4 * (TABLE_WORDS - 1)), 32'h0, RESP_SLVERR);
    reg_write(REG_CTRL, 0);
    reg_check(REG_CTRL, 0);
    reg_write(REG_TABLE_BASE, 32'h0, RESP_SLVERR);
    reg_check(REG_ROW_LEN, shadow[REG_ROW_LEN]);
    reg_check(REG_KEY_SEL, shadow[REG_KEY_SEL]);
    reg_check(REG_TERM_BASE + 16 * 3, shadow[REG_TERM_BASE + 16 * 3]);
    reg_check(REG_TABLE_BASE + 12'(4 * (TABLE_WORDS - 1)), shadow[REG_TABLE_BASE + 12'(4 * (TABLE_WORDS - 1))]);
    wait_drained();
    reg_write(REG_TABLE_BASE, shadow[REG_TABLE_BASE]);
    reg_write(REG_CTRL, 1);
    wait_phase("regs");
    check_counters("regs");
    reg_write(REG_KEY_SEL, 0, RESP_SLVERR);

    // interrupt status, one page was malformed
    reg_check(REG_IRQ_STATUS, 3);
    repeat (8) @(negedge clk);
    if (irq !== 1'b1) begin
      fail("irq low with page statuses pending");
    end
    reg_write(REG_IRQ_STATUS, 1);
    reg_check(REG_IRQ_STATUS, 2);
    reg_write(REG_IRQ_ENABLE, 1);
    repeat (8) @(negedge clk);
    if (irq !== 1'b0) begin
      fail("irq high with only a disabled status bit set");
    end
    reg_write(REG_IRQ_ENABLE, 3);
    repeat (8) @(negedge clk);
    if (irq !== 1'b1) begin
      fail("irq low after enabling a set status bit");
    end
    reg_write(REG_IRQ_STATUS, 2);
    reg_check(REG_IRQ_STATUS, 0);
    repeat (8) @(negedge clk);
    if (irq !== 1'b0) begin
      fail("irq high after clearing every status bit");
    end
    reg_check(REG_ID, ENGINE_ID);
  endtask

  // core reset in mid-traffic at its minimum length, then a beat and an access in the first cycle after it
  task automatic core_reset_in_traffic(input int wait_cycles, input real fraction);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    load_phase("reset_pre");
    configure("reset_pre");
    reg_write(REG_TERM_BASE + 12'(16 * (NUM_TERMS - 1) + 8), 32'hDEADBEEF);
    reg_write(REG_TERM_BASE + 12'(16 * (NUM_TERMS - 2)), 32'h2A5);
    reg_write(REG_KEY_SEL, 32'h003);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_CTRL, 1);
    drive_on = 1'b1;
    repeat (wait_cycles) @(posedge clk);
    #(period_ns * fraction);
    core_reset_pulse(4, "reset_post");
    axi_read_raw(REG_ID, 0, data, response, answered);
    if (data !== ENGINE_ID || response !== RESP_OKAY) begin
      fail($sformatf("first read after the core reset: %h (%s)", data, resp_name(response)));
    end
    repeat (20) @(negedge clk);
    if (offer_lane != 0) begin
      fail("a beat was taken while the engine was disabled after a core reset");
    end
    check_reset_values();
    configure("reset_post");
    reg_write(REG_CTRL, 1);
    wait_phase("reset_post");
    check_counters("reset_post");
  endtask

  // core reset in each cycle of an access: OKAY with the data, or SLVERR with zero
  task automatic core_reset_in_access(input int delay, input bit write);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    fork
      if (write) begin
        axi_write_raw(REG_IRQ_ENABLE, 32'h3, 4'hF, 0, 0, 0, response, answered);
      end else begin
        axi_read_raw(REG_ID, 0, data, response, answered);
      end
      begin
        repeat (delay) @(posedge clk);
        #(period_ns * 0.4);
        core_reset_pulse(4, "");
      end
    join
    if (response !== RESP_OKAY && response !== RESP_SLVERR) begin
      fail($sformatf("access cut by a core reset %0d cycles in: response %s", delay, resp_name(response)));
    end
    if (!write && response == RESP_OKAY && data !== ENGINE_ID) begin
      fail($sformatf("read cut by a core reset %0d cycles in: OKAY with %h", delay, data));
    end
    if (!write && response == RESP_SLVERR && data !== 0) begin
      fail($sformatf("read cut by a core reset %0d cycles in: SLVERR with data %h", delay, data));
    end
    reg_check(REG_IRQ_ENABLE, 0);
  endtask

  // control reset in each cycle of an access: no answer, the write either lands or not, nothing else moves
  task automatic ctrl_reset_in_access(input int delay, input bit write, input logic [31:0] value);
    logic [31:0] data;
    logic [31:0] earlier;
    logic [1:0] response;
    bit answered;
    reg_read(REG_IRQ_ENABLE, earlier);
    fork
      if (write) begin
        axi_write_raw(REG_IRQ_ENABLE, value, 4'hF, 0, 0, 0, response, answered);
      end else begin
        axi_read_raw(REG_STATUS, 0, data, response, answered);
      end
      begin
        repeat (delay) @(posedge clk);
        #(period_ns * 0.3);
        ctrl_reset_pulse(4);
      end
    join
    reg_read(REG_IRQ_ENABLE, data);
    if (data !== earlier && !(write && data === value)) begin
      fail($sformatf("control reset %0d cycles into a write of %h: IRQ_ENABLE %h, was %h", delay, value, data, earlier));
    end
    if (write) begin
      shadow[REG_IRQ_ENABLE] = data;
    end
    reg_check(REG_CTRL, 1);
    reg_check(REG_KEY_SEL, shadow.exists(REG_KEY_SEL) ? shadow[REG_KEY_SEL] : 0);
    reg_check(REG_ROW_LEN, shadow.exists(REG_ROW_LEN) ? shadow[REG_ROW_LEN] : 32);
  endtask

  task automatic check_irq_level();
    logic [31:0] status;
    logic [31:0] enable;
    reg_read(REG_IRQ_STATUS, status);
    reg_read(REG_IRQ_ENABLE, enable);
    repeat (6) @(negedge clk);
    if (irq !== |(status & enable & 3)) begin
      fail($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status, enable));
    end
  endtask

  task automatic test_ctrl_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    start_phase("reset_pre");
    reg_write(REG_IRQ_ENABLE, 1);
    for (int delay = 0; delay < 10; delay++) begin
      ctrl_reset_in_access(delay, delay % 2 == 0, 32'(delay % 4));
    end
    wait_phase("reset_pre");
    check_counters("reset_pre");
    check_irq_level();

    // released right after a ctrl_clk edge, so the next access is offered in the first cycle after
    @(posedge ctrl_clk);
    #(period_ns * 0.3);
    ctrl_reset_pulse(4);
    axi_read_raw(REG_ID, 0, data, response, answered);
    if (data !== ENGINE_ID || response !== RESP_OKAY) begin
      fail($sformatf("first read after a control reset: %h (%s)", data, resp_name(response)));
    end
    reg_write(REG_IRQ_ENABLE, 0);
    check_irq_level();
    run_phase("short");
  endtask

  task automatic test_both_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;

    // from a random state: traffic, back-pressure and a read in flight
    ready_mode = 1;
    start_phase("reset_pre");
    repeat (random_range(100, 900)) @(posedge clk);
    @(posedge ctrl_clk);
    #(period_ns * 0.45);
    fork
      axi_read_raw(REG_STATUS, 0, data, response, answered);
      begin
        #(period_ns * 1.0);
        ready_mode = 0;
        fork
          core_reset_pulse(4, "reset_post");
        join_none
        ctrl_reset_pulse(4);
      end
    join
    axi_read_raw(REG_ID, 0, data, response, answered);
    if (data !== ENGINE_ID || response !== RESP_OKAY) begin
      fail($sformatf("first read after both resets: %h (%s)", data, resp_name(response)));
    end
    check_reset_values();
    configure("reset_post");
    reg_write(REG_CTRL, 1);
    wait_phase("reset_post");
    check_counters("reset_post");

    // the control reset ends while the core is still in reset: the access waits for the core
    @(posedge ctrl_clk);
    #(period_ns * 0.35);
    fork
      core_reset_pulse(12, "");
    join_none
    ctrl_reset_pulse(4);
    axi_read_raw(REG_ROW_LEN, 0, data, response, answered);
    if (data !== 32 || response !== RESP_OKAY) begin
      fail($sformatf("read offered while the core was in reset: %h (%s)", data, resp_name(response)));
    end
    wait (monitor_on);
    run_phase("short");
  endtask

  initial begin
    longint seed;
    errors = 0;
    drive_on = 1'b0;
    monitor_on = 1'b0;
    edges_checked = 1'b0;
    measure_on = 1'b0;
    axi_abort = 1'b0;
    ready_mode = 0;
    ready_run = 0;
    round_robin = 0;
    beats_sent = 0;
    words_received = 0;
    statuses_received = 0;
    out_ready = 1'b1;
    in_valid = 1'b0;
    offer_lane = -1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E3779B97F4A7C15 ^ seed;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    clear_queues();
    power_on();
    case (test)
      "workload": run_workload("workload", "decoded_bytes_per_cycle");
      "index16": begin
        run_workload("index16", "index16_bytes_per_cycle");
        run_gapless("bubbles");
        run_gapless("slices");
      end
      "offsets": begin
        run_phase("offsets");
        run_phase("lengths");
        input_gaps = 1'b1;
        ready_mode = 1;
        run_phase("offsets");
        run_phase("lengths");
        input_gaps = 1'b0;
        ready_mode = 3;
        run_phase("offsets");
      end
      "rows": begin
        run_phase("rows32");
        input_gaps = 1'b1;
        run_phase("rows40");
        input_gaps = 1'b0;
        ready_mode = 1;
        run_phase("rows136");
        ready_mode = 3;
        run_phase("rows256");
        ready_mode = 0;
        run_phase("fields32");
        input_gaps = 1'b1;
        run_phase("fields48");
        input_gaps = 1'b0;
        ready_mode = 1;
        run_phase("fields72");
        ready_mode = 0;
        run_phase("pauses");
      end
      "drop": begin
        for (int term = 0; term < 8; term++) begin
          run_phase($sformatf("drop_s%0d", term));
        end
        for (int term = 0; term < 6; term++) begin
          run_phase($sformatf("drop_u%0d", term));
        end
        run_phase("drop_table");
        run_phase("drop_off");
      end
      "malformed": begin
        run_phase("malformed");
        run_phase("malformed_key");
        run_phase("blocks");
        run_phase("cuts");
        input_gaps = 1'b1;
        ready_mode = 1;
        run_phase("malformed");
        run_phase("blocks");
      end
      "stall": begin
        ready_mode = 4;
        start_phase("stall");
        repeat (1500) @(negedge clk);
        if (out_valid !== 1'b1) begin
          fail("no output beat waiting after a long stall");
        end
        ready_mode = 2;
        repeat (1500) @(negedge clk);
        ready_mode = 3;
        wait_phase("stall", 4 * STALL_LIMIT);
        check_counters("stall");
        ready_mode = 1;
        run_phase("short");
        run_held("overrun");
        run_held("overrun_drop");
        run_held("held256");
        ready_mode = 0;
      end
      "random": begin
        input_gaps = 1'b1;
        for (int number = 0; number < 4; number++) begin
          ready_mode = number % 2 == 0 ? 1 : 3;
          run_phase($sformatf("random%0d", number));
        end
      end
      "registers": test_registers();
      "reset_core": begin
        for (int round = 0; round < 3; round++) begin
          core_reset_in_traffic(random_range(100, 600), real'(random_range(5, 95)) / 100.0);
        end
        for (int delay = 0; delay < 8; delay++) begin
          core_reset_in_access(delay, delay % 2 == 1);
        end
        run_phase("short");
      end
      "reset_ctrl": test_ctrl_reset();
      "reset_both": test_both_resets();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
