`timescale 1ns / 1ps

module brownbul_pse_tb;

  // SIZES
  localparam int PROG_N   = 16384;
  localparam int FRAMES_N = 4096;
  localparam int VTMPL_N  = 4096;
  localparam int VEXP_N   = 65536;
  localparam int PTMPL_N  = 4096;
  localparam int PEXP_N   = 16384;
  localparam int DEPTH    = 12;     // header buffer entries and credits
  localparam int TREF_PERIODS = 64; // tref periods per refill tick
  localparam int IDLE_LIMIT = 20000;

  // PROGRAM OPCODES
  localparam logic [7:0] OP_POWER_ON = 8'h01, OP_SEND = 8'h02, OP_LOOP = 8'h03, OP_WAIT_IDLE = 8'h04,
                         OP_WAIT_UNTIL = 8'h05, OP_WAIT_CYCLES = 8'h06, OP_VREADY = 8'h07,
                         OP_PREADY = 8'h08, OP_CORE_RESET = 8'h09, OP_TREF_RESET = 8'h0A,
                         OP_WAIT_TREF = 8'h0B, OP_MEASURE = 8'h0C, OP_HOLD_CHECK = 8'h0D,
                         OP_RATE_CHECK = 8'h0E, OP_TICK_END = 8'h10, OP_WAIT_TICK = 8'h11,
                         OP_TRACK_RESET = 8'h12, OP_WATCHDOG = 8'h13, OP_ARM_TREF = 8'h14,
                         OP_REFRESH_PHASE = 8'h15, OP_PACE = 8'h16, OP_END = 8'h1F;

  // SEND AND EXPECTATION FLAGS
  localparam int S_HOLD = 32;
  localparam int V_LAT = 1, V_NOCONT = 2, V_EITHER = 4, V_TRACK = 8, V_TICK_START = 16, V_TICK = 32, V_REFRESH = 64;
  localparam int REFRESH_GAP = 4096;
  localparam int P_COUNT_TRACK = 1, P_CLEAR_TRACK = 2;
  localparam logic [3:0] E_ITEM = 4'd0, E_SEGMENT = 4'd1, E_REPEAT = 4'd2, E_END = 4'd3;

  // CLOCKS, RESETS AND PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         tref_clk;
  logic         tref_rst_n;
  logic         hdr_valid;
  logic [511:0] hdr_data;
  logic [13:0]  hdr_len;
  logic [3:0]   hdr_port;
  logic         hdr_credit;
  logic         verdict_valid;
  logic [127:0] verdict_data;
  logic         verdict_ready;
  logic         punt_valid;
  logic [255:0] punt_data;
  logic         punt_last;
  logic         punt_ready;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  brownbul_pse dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tref_clk      (tref_clk),
    .tref_rst_n    (tref_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_len       (hdr_len),
    .hdr_port      (hdr_port),
    .hdr_credit    (hdr_credit),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .verdict_ready (verdict_ready),
    .punt_valid    (punt_valid),
    .punt_data     (punt_data),
    .punt_last     (punt_last),
    .punt_ready    (punt_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE FILES
  logic [63:0]  prog   [PROG_N];
  logic [543:0] frames [FRAMES_N];
  logic [255:0] vtmpl  [VTMPL_N];
  logic [63:0]  vexp   [VEXP_N];
  logic [511:0] ptmpl  [PTMPL_N];
  logic [95:0]  pexp   [PEXP_N];

  // BENCH STATE
  string  test_name;
  real    period_ns;
  int     period_ps;
  real    tref_period_ns;
  int     tick_ps;
  int     cycle;
  int     errors;
  bit     finished;

  int     pc;
  int     loop_start [8];
  int     loop_end   [8];
  int     loop_left  [8];
  int     sp;
  int     anchor;
  int     send_left;
  bit     idle_waiting;
  int     idle_until;
  int     idle_since;
  int     watchdog;

  bit     rst_active;
  bit     power_on_reset;
  int     rst_until;
  int     quiet_from;
  bit     junk_en;
  bit     first_credit_seen;
  int     first_credit_cycle;
  int     credit_train;
  int     last_credit_cycle;
  int     credits;

  bit     tref_active;
  realtime tref_release_at;

  int          vlen;
  logic [31:0] vbits;
  int          vsince;
  bit          vreact;      // ready only while valid, as a host that waits for valid
  int          plen;
  logic [31:0] pbits;
  int          psince;
  bit          preact;

  longint trk_packets [4];
  longint trk_bytes   [4];
  int     trk_first   [4];
  int     trk_last    [4];
  bit     tk_have_prev    [4];
  int     tk_prev         [4];
  int     tk_count        [4];
  int     tk_first        [4];
  bit     tk_relaxed      [4];
  int     tk_relax_until  [4];

  int     rw_latency;
  int     rw_first;
  int     rw_count;
  int     rw_phase;

  bit     arm_active;
  int     arm_tracker;
  int     arm_ticks;
  int     arm_offset;
  int     arm_length;
  int     arm_seen;
  bit     arm_has_target;
  int     arm_target;
  bit     tick_target_set;
  int     tick_target;

  bit     meas_active;
  int     meas_start;
  int     meas_count;
  bit     meas_short;
  int     hold_frame;
  int     lat_max;

  int     pace_beats;
  int     pace_left;
  int     pace_first;

  // segment: everything since the last core reset
  int     sent;
  int     vrecv;
  int     precv;
  int     beat;
  int     vhead_since;
  int     last_punt_frame;
  int     send_cycle  [65536];
  int     send_tmpl   [65536];
  int     vfirst      [65536];

  int     vptr;
  int     vrep_left;
  int     vrep_start;
  int     vrep_len;
  int     vrep_pos;
  int     pptr;
  int     prep_left;
  int     prep_start;
  int     prep_len;
  int     prep_pos;
  logic [95:0] pm_entry;
  int     pm_frame;

  bit           vstall;
  logic [127:0] vstall_data;
  bit           pstall;
  logic [255:0] pstall_data;
  logic         pstall_last;

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // The tref edges sit at an odd picosecond, so none meets an edge of an
  // even-picosecond core clock. The period comes from the program, which is
  // read at time 0, before the first edge.
  initial begin
    tref_clk = 1'b0;
    #0.317;
    forever begin
      tref_clk = 1'b1;
      #(tref_period_ns / 2.0) tref_clk = 1'b0;
      #(tref_period_ns / 2.0);
    end
  end

  always @(negedge tref_clk)
    if (tref_active && $realtime >= tref_release_at) begin
      tref_rst_n = 1'b1;
      tref_active = 1'b0;
    end

  // MESSAGES
  function automatic string verdict_text(logic [127:0] v);
    return $sformatf("seq=%0d action=%0d reason=%0d punt_drop=%0d port=%0d len=%0d hit=%0d index=%0d tags=%0d protocol=%h session_id=%h outer_vid=%0d inner_vid=%0d zero=%h",
                     v[127:112], v[111:108], v[107:104], v[103], v[102:99], v[98:85], v[84], v[83:73],
                     v[72:71], v[70:55], v[54:39], v[38:27], v[26:15], v[14:0]);
  endfunction

  function automatic string meta_text(logic [255:0] v);
    return $sformatf("kind=%0d seq=%0d reason=%0d port=%0d len=%0d hit=%0d index=%0d tags=%0d protocol=%h opcode=%h status=%0d tag=%h rsp_index=%0d location=%0d moves=%0d packets=%0d bytes=%0d punt_drops=%0d cfg_drops=%0d stash_used=%0d zero=%h/%h",
                     v[255:252], v[251:236], v[235:232], v[231:228], v[227:214], v[213], v[212:202],
                     v[201:200], v[199:184], v[183:176], v[175:168], v[167:152], v[151:141], v[140:139],
                     v[138:135], v[130:99], v[98:59], v[58:27], v[26:11], v[10:6], v[134:131], v[5:0]);
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic finish_run();
    if (lat_max >= 0)
      $display("FIGURE latency_cycles %0d", lat_max);
    $display("bench: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

  task automatic fatal(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    $display("state: sent=%0d verdicts=%0d punts=%0d beat=%0d credits=%0d command=%0d", sent, vrecv, precv,
             beat, credits, pc);
    finish_run();
  endtask

  // EXPECTED STREAMS
  // A repeat entry stands for its count more copies of the block of items
  // just before it.
  function automatic bit next_verdict(output logic [63:0] entry);
    entry = vexp[vptr];
    if (vrep_left == 0 && entry[63:60] == E_REPEAT) begin
      vrep_len = int'(entry[31:0]);
      vrep_left = int'(entry[47:32]) * vrep_len;
      vrep_start = vptr - vrep_len;
      vrep_pos = 0;
      vptr++;
    end
    if (vrep_left > 0) begin
      entry = vexp[vrep_start + vrep_pos];
      vrep_pos = (vrep_pos + 1) % vrep_len;
      vrep_left--;
      return 1'b1;
    end
    entry = vexp[vptr];
    if (entry[63:60] != E_ITEM)
      return 1'b0;
    vptr++;
    return 1'b1;
  endfunction

  function automatic bit next_punt(output logic [95:0] entry);
    entry = pexp[pptr];
    if (prep_left == 0 && entry[95:92] == E_REPEAT) begin
      prep_len = int'(entry[31:0]);
      prep_left = int'(entry[63:32]) * prep_len;
      prep_start = pptr - prep_len;
      prep_pos = 0;
      pptr++;
    end
    if (prep_left > 0) begin
      entry = pexp[prep_start + prep_pos];
      prep_pos = (prep_pos + 1) % prep_len;
      prep_left--;
      return 1'b1;
    end
    entry = pexp[pptr];
    if (entry[95:92] != E_ITEM)
      return 1'b0;
    pptr++;
    return 1'b1;
  endfunction

  function automatic bit streams_at_segment_end();
    return vrep_left == 0 && vexp[vptr][63:60] == E_SEGMENT && prep_left == 0 && pexp[pptr][95:92] == E_SEGMENT;
  endfunction

  task automatic skip_segment();
    vrep_left = 0;
    while (vexp[vptr][63:60] != E_SEGMENT && vexp[vptr][63:60] != E_END)
      vptr++;
    if (vexp[vptr][63:60] == E_SEGMENT)
      vptr++;
    prep_left = 0;
    while (pexp[pptr][95:92] != E_SEGMENT && pexp[pptr][95:92] != E_END)
      pptr++;
    if (pexp[pptr][95:92] == E_SEGMENT)
      pptr++;
  endtask

  task automatic new_segment();
    sent = 0;
    vrecv = 0;
    precv = 0;
    beat = 0;
    vhead_since = -1;
    last_punt_frame = 0;
    vstall = 1'b0;
    pstall = 1'b0;
  endtask

  // TIME
  function automatic int tick_floor();
    return tick_ps / period_ps;
  endfunction

  function automatic int ticks_ceil(int ticks);
    return (ticks * tick_ps + period_ps - 1) / period_ps;
  endfunction

  // CHECKERS
  task automatic track(int number, int tracker, logic [127:0] v);
    if (trk_first[tracker] < 0)
      trk_first[tracker] = send_cycle[number];
    trk_last[tracker] = send_cycle[number];
    if (v[111:108] == 4'd1) begin
      trk_packets[tracker] = (trk_packets[tracker] + 1) & 64'hFFFF_FFFF;
      trk_bytes[tracker] = (trk_bytes[tracker] + longint'(v[98:85])) & 64'hFF_FFFF_FFFF;
    end
  endtask

  task automatic tick_seen(int number, int tracker, logic [127:0] v);
    int issue;
    int interval;
    int low;
    int high;
    if (v[111:108] != 4'd1)
      return;
    issue = send_cycle[number] + 2;
    if (tk_have_prev[tracker]) begin
      interval = issue - tk_prev[tracker];
      low = tick_floor() - 3;
      high = ticks_ceil(1) + 5;
      if (issue <= tk_relax_until[tracker]) begin
        high += ticks_ceil(1) + 40;
        tk_relaxed[tracker] = 1'b1;
      end
      if (interval < low || interval > high)
        fail($sformatf("tick tracker %0d: forwarded frames %0d cycles apart, allowed %0d..%0d (frame %0d)",
                       tracker, interval, low, high, number));
    end
    if (!tk_have_prev[tracker])
      tk_first[tracker] = issue;
    tk_have_prev[tracker] = 1'b1;
    tk_prev[tracker] = issue;
    tk_count[tracker]++;
  endtask

  // Under a saturating stream each refresh slot delays every later frame by
  // two cycles, so the latency steps mark the slots.
  task automatic refresh_watch(int latency);
    int drift;
    if (rw_latency >= 0 && latency > rw_latency) begin
      if (rw_first < 0) begin
        rw_first = cycle;
        rw_phase = (cycle - first_credit_cycle) % REFRESH_GAP;
      end else begin
        rw_count++;
        drift = cycle - rw_first - rw_count * REFRESH_GAP;
        $display("refresh slot %0d: %0d cycles off the grid", rw_count, drift);
        if (drift > 1 || drift < -1)
          fail($sformatf("refresh slot %0d cycles off the %0d-cycle grid", drift, REFRESH_GAP));
      end
    end
    rw_latency = latency;
  endtask

  task automatic verdict_moved(logic [127:0] v);
    logic [63:0]  entry;
    logic [255:0] template;
    logic [127:0] expected;
    logic [127:0] mask;
    int           number;
    int           flags;
    int           tracker;
    int           latency;
    number = vrecv;
    if (!next_verdict(entry)) begin
      fail($sformatf("verdict with none expected: %s", verdict_text(v)));
      vrecv++;
      return;
    end
    if (number >= sent)
      fail($sformatf("verdict %0d but only %0d frames sent", number, sent));
    flags = int'(entry[59:52]);
    tracker = int'(entry[43:40]);
    template = vtmpl[entry[31:0]];
    mask = template[255:128];
    expected = template[127:0];
    expected[127:112] = number[15:0];
    if (((v ^ expected) & mask) != '0)
      fail($sformatf("verdict of frame %0d\n  got      %s\n  expected %s", number, verdict_text(v),
                     verdict_text(expected)));
    if ((flags & V_EITHER) != 0 && !(v[111:104] == 8'h10 || v[111:104] == 8'h25))
      fail($sformatf("verdict of frame %0d is neither FORWARD nor POLICED: %s", number, verdict_text(v)));
    if ((flags & V_LAT) != 0) begin
      latency = vhead_since - send_cycle[number % 65536];
      if (latency != int'(entry[51:44]))
        fail($sformatf("frame %0d: latency %0d cycles, expected %0d", number, latency, int'(entry[51:44])));
      if ((flags & V_NOCONT) != 0 && latency > lat_max)
        lat_max = latency;
    end
    if ((flags & V_TRACK) != 0)
      track(number % 65536, tracker, v);
    if ((flags & V_TICK_START) != 0) begin
      tk_have_prev[tracker] = 1'b0;
      tk_count[tracker] = 0;
      tk_relaxed[tracker] = 1'b0;
    end
    if ((flags & V_TICK) != 0)
      tick_seen(number % 65536, tracker, v);
    if ((flags & V_REFRESH) != 0)
      refresh_watch(vhead_since - send_cycle[number % 65536]);
    vfirst[number % 65536] = vhead_since;
    vrecv++;
    if (meas_active)
      meas_count++;
  endtask

  task automatic punt_moved(logic [255:0] data, logic last);
    logic [511:0] template;
    logic [255:0] expected;
    logic [255:0] mask;
    logic [543:0] frame;
    int           flags;
    int           tracker;
    if (last != (beat == 2))
      fail($sformatf("punt_last=%0d on beat %0d of a message", last, beat));
    if (beat == 0) begin
      if (!next_punt(pm_entry)) begin
        fail($sformatf("punt message with none expected: beat 0 %h", data));
        pm_entry = '0;
        pm_entry[95:92] = E_END;
      end else begin
        pm_frame = last_punt_frame + int'(pm_entry[63:32]);
        last_punt_frame = pm_frame;
        if (pm_frame >= sent)
          fail($sformatf("punt of frame %0d but only %0d frames sent", pm_frame, sent));
      end
    end
    if (pm_entry[95:92] == E_ITEM) begin
      frame = frames[send_tmpl[pm_frame % 65536]];
      flags = int'(pm_entry[91:84]);
      tracker = int'(pm_entry[83:80]);
      if (beat == 0 && data != frame[511:256])
        fail($sformatf("punt of frame %0d: beat 0 is not its header\n  got      %h\n  expected %h", pm_frame,
                       data, frame[511:256]));
      if (beat == 1 && data != frame[255:0])
        fail($sformatf("punt of frame %0d: beat 1 is not its header\n  got      %h\n  expected %h", pm_frame,
                       data, frame[255:0]));
      if (beat == 2) begin
        template = ptmpl[pm_entry[31:0]];
        mask = template[511:256];
        expected = template[255:0];
        expected[251:236] = pm_frame[15:0];
        if ((flags & P_COUNT_TRACK) != 0) begin
          expected[130:99] = trk_packets[tracker][31:0];
          expected[98:59] = trk_bytes[tracker][39:0];
          if ((flags & P_CLEAR_TRACK) != 0) begin
            trk_packets[tracker] = 0;
            trk_bytes[tracker] = 0;
          end
        end
        if (((data ^ expected) & mask) != '0)
          fail($sformatf("punt metadata of frame %0d\n  got      %s\n  expected %s", pm_frame, meta_text(data),
                         meta_text(expected)));
        precv++;
      end
    end
    beat = (beat + 1) % 3;
  endtask

  // A pace window opens with the next beat that moves. From then on one beat
  // must move in every cycle until its beats have all moved.
  task automatic pace_step(bit moved, bit ready);
    int span;
    if (pace_first < 0 && !moved)
      return;
    if (pace_first < 0)
      pace_first = cycle;
    if (!ready) begin
      fail($sformatf("punt_ready low in a pace window, %0d of %0d beats moved", pace_beats - pace_left,
                     pace_beats));
      pace_left = 0;
      return;
    end
    if (moved)
      pace_left--;
    if (pace_left == 0) begin
      span = cycle - pace_first + 1;
      $display("punt pace: %0d queued beats in %0d cycles", pace_beats, span);
      if (span != pace_beats)
        fail($sformatf("punt pace: %0d queued beats took %0d cycles with punt_ready high", pace_beats, span));
    end
  endtask

  // PROGRAM
  task automatic advance();
    pc++;
    while (sp > 0 && pc > loop_end[sp - 1]) begin
      if (loop_left[sp - 1] > 1) begin
        loop_left[sp - 1]--;
        pc = loop_start[sp - 1];
      end else
        sp--;
    end
  endtask

  function automatic bit idle_now(int punts);
    return first_credit_seen && vrecv == sent && precv >= punts && credits == DEPTH && beat == 0;
  endfunction

  task automatic release_core_reset();
    rst_active = 1'b0;
    core_rst_n = 1'b1;
    first_credit_seen = 1'b0;
    credit_train = 0;
    credits = 0;
    anchor = cycle;
    if (!power_on_reset)
      skip_segment();
    power_on_reset = 1'b0;
    new_segment();
  endtask

  task automatic start_tref_reset(int length);
    tref_rst_n = 1'b0;
    tref_active = 1'b1;
    tref_release_at = $realtime + real'(length) * tref_period_ns;
  endtask

  // Runs one command other than a send; returns 0 while it blocks.
  task automatic execute(logic [63:0] w, output bit done);
    logic [7:0] op;
    real        window_ns;
    real        ticks;
    real        low;
    real        high;
    int         hold;
    int         number;
    int         tracker;
    int         count;
    int         rate;
    int         burst;
    int         longest;
    op = w[63:56];
    done = 1'b0;
    case (op)
      OP_POWER_ON: begin
        if (cycle == 0) begin
          rst_until = int'(w[31:16]);
          tref_active = 1'b1;
          count = w[15:0];
          tref_release_at = real'(count) * tref_period_ns;
        end
        if (cycle < rst_until)
          return;
        release_core_reset();
      end
      OP_LOOP: begin
        loop_start[sp] = pc + 1;
        loop_end[sp] = pc + int'(w[15:0]);
        loop_left[sp] = int'(w[47:32]);
        sp++;
      end
      OP_WAIT_IDLE: begin
        if (!idle_waiting) begin
          if (idle_since < 0)
            idle_since = cycle;
          if (!idle_now(int'(w[31:0]))) begin
            if (cycle - idle_since > IDLE_LIMIT)
              fatal($sformatf("no idle after %0d cycles, waiting for %0d punt messages", IDLE_LIMIT,
                              int'(w[31:0])));
            return;
          end
          idle_waiting = 1'b1;
          idle_since = -1;
          idle_until = cycle + int'(w[55:48]);
        end
        if (cycle < idle_until)
          return;
        idle_waiting = 1'b0;
        anchor = cycle;
      end
      OP_WAIT_UNTIL: begin
        if (!first_credit_seen || cycle < first_credit_cycle + int'(w[31:0]))
          return;
        anchor = cycle;
      end
      OP_WAIT_CYCLES: begin
        if (cycle < anchor + int'(w[31:0]))
          return;
        anchor = cycle;
      end
      OP_VREADY: begin
        vlen = int'(w[55:48]);
        vbits = w[31:0];
        vreact = w[40];
        vsince = cycle;
      end
      OP_PREADY: begin
        plen = int'(w[55:48]);
        pbits = w[31:0];
        preact = w[40];
        psince = cycle;
      end
      OP_CORE_RESET: begin
        if (!rst_active) begin
          core_rst_n = 1'b0;
          rst_active = 1'b1;
          rst_until = cycle + int'(w[31:0]);
          quiet_from = cycle + 5;
          junk_en = w[48];
          credits = 0;
        end
        if (cycle < rst_until)
          return;
        release_core_reset();
      end
      OP_TREF_RESET:
        start_tref_reset(int'(w[31:0]));
      OP_WAIT_TREF: begin
        if (tref_active)
          return;
        anchor = cycle;
      end
      OP_MEASURE: begin
        if (w[55:48] == 8'd1 || w[55:48] == 8'd3) begin
          meas_active = 1'b1;
          meas_start = cycle;
          meas_count = 0;
          meas_short = 1'b0;
        end else begin
          meas_active = 1'b0;
          count = cycle - meas_start;
          window_ns = real'(count) * period_ns;
          if (w[55:48] == 8'd2 && meas_short)
            fail("the sender was short of credits in the measurement window");
          if (w[55:48] == 8'd2)
            $display("FIGURE mpps %0.1f", real'(meas_count) / (window_ns * 1.0e-3));
          else begin
            $display("window: %0d verdicts in %0d cycles", meas_count, cycle - meas_start);
            if (meas_count != int'(w[31:0]))
              fail($sformatf("%0d verdicts in the window, expected %0d", meas_count, int'(w[31:0])));
          end
        end
      end
      OP_HOLD_CHECK: begin
        hold = vfirst[(hold_frame + 1) % 65536] - 10 - (send_cycle[hold_frame % 65536] + 2);
        $display("configuration hold %0d cycles", hold);
        $display("FIGURE config_hold_cycles %0d", hold);
        if (hold > int'(w[31:0]))
          fail($sformatf("configuration hold of %0d cycles, limit %0d", hold, int'(w[31:0])));
      end
      OP_RATE_CHECK: begin
        tracker = int'(w[55:54]);
        rate = w[15:0];
        burst = w[39:28];
        longest = w[53:40];
        ticks = real'(trk_last[tracker] - trk_first[tracker]) * real'(period_ps) / real'(tick_ps);
        low = real'(burst) * 16.0 + real'(rate) * (ticks - 2.0) / 256.0 - real'(longest);
        high = real'(burst) * 16.0 + real'(rate) * (ticks + 2.0) / 256.0;
        $display("rate tracker %0d: %0d bytes forwarded, allowed %0.0f..%0.0f", tracker, trk_bytes[tracker], low,
                 high);
        if (real'(trk_bytes[tracker]) < low || real'(trk_bytes[tracker]) > high)
          fail($sformatf("rate tracker %0d: %0d bytes outside %0.0f..%0.0f", tracker, trk_bytes[tracker], low,
                         high));
      end
      OP_TICK_END: begin
        tracker = int'(w[55:54]);
        count = tk_count[tracker];
        $display("tick tracker %0d: %0d ticks", tracker, count);
        if (count < int'(w[31:16]) || count > int'(w[15:0]))
          fail($sformatf("tick tracker %0d: %0d ticks outside %0d..%0d", tracker, count, int'(w[31:16]),
                         int'(w[15:0])));
        if (w[53] && !tk_relaxed[tracker]) begin
          ticks = real'(tk_prev[tracker] - tk_first[tracker]) - real'(count - 1) * real'(tick_ps) / real'(period_ps);
          $display("tick tracker %0d: %0d intervals, %0.1f cycles off", tracker, count - 1, ticks);
          if (ticks > 6.0 || ticks < -6.0)
            fail($sformatf("tick tracker %0d: %0d intervals %0.1f cycles off", tracker, count - 1, ticks));
        end
      end
      OP_WAIT_TICK: begin
        tracker = int'(w[55:54]);
        if (!tk_have_prev[tracker])
          fatal("wait for a tick with none seen");
        if (!tick_target_set) begin
          number = int'(w[47:32]);
          tick_target = tk_prev[tracker] + ticks_ceil(number) + int'($signed(w[31:0]));
          while (tick_target < cycle + 4) begin
            number++;
            tick_target = tk_prev[tracker] + ticks_ceil(number) + int'($signed(w[31:0]));
          end
          tick_target_set = 1'b1;
        end
        if (cycle < tick_target)
          return;
        tick_target_set = 1'b0;
        anchor = cycle;
      end
      OP_TRACK_RESET: begin
        tracker = int'(w[55:54]);
        trk_packets[tracker] = 0;
        trk_bytes[tracker] = 0;
        trk_first[tracker] = -1;
        trk_last[tracker] = -1;
      end
      OP_WATCHDOG:
        watchdog = int'(w[31:0]);
      OP_PACE: begin
        if (pace_left > 0)
          fatal("pace window opened inside another");
        pace_beats = int'(w[31:0]);
        pace_left = pace_beats;
        pace_first = -1;
      end
      OP_REFRESH_PHASE: begin
        // The slots are counted from the end of the bank clear, which the
        // first credit follows, so their phase is fixed to a cycle or two.
        count = (rw_phase - int'(w[31:0]) + REFRESH_GAP + REFRESH_GAP / 2) % REFRESH_GAP - REFRESH_GAP / 2;
        $display("first refresh slot seen %0d cycles into its period, %0d from the model", rw_phase, count);
        if (rw_first < 0 || count > 2 || count < -2)
          fail($sformatf("refresh slots %0d cycles off the phase counted from the bank clear", count));
      end
      OP_ARM_TREF: begin
        arm_active = 1'b1;
        arm_tracker = int'(w[55:54]);
        arm_ticks = int'(w[53:48]);
        arm_offset = int'($signed(w[31:16]));
        arm_length = int'(w[15:0]);
        arm_seen = tk_count[arm_tracker];
        arm_has_target = 1'b0;
      end
      default:
        fatal($sformatf("unknown command %h at %0d", w, pc));
    endcase
    advance();
    done = 1'b1;
  endtask

  task automatic program_step(output bit do_send, output int template);
    logic [63:0] w;
    bit          done;
    int          number;
    do_send = 1'b0;
    template = 0;
    for (int guard = 0; guard < 256; guard++) begin
      w = prog[pc];
      if (w[63:56] == OP_END) begin
        if (pace_left > 0)
          fail($sformatf("pace window still open, %0d of %0d beats moved", pace_beats - pace_left, pace_beats));
        if (!idle_now(precv) || !streams_at_segment_end())
          fail($sformatf("end of program with work outstanding: sent=%0d verdicts=%0d punts=%0d credits=%0d",
                         sent, vrecv, precv, credits));
        finish_run();
        return;
      end
      if (w[63:56] == OP_SEND) begin
        if (send_left < 0)
          send_left = int'(w[47:32]);
        if (do_send)
          return;
        if (cycle < anchor + int'(w[55:48]) || rst_active || !first_credit_seen)
          return;
        if (credits == 0) begin
          if (meas_active)
            meas_short = 1'b1;
          return;
        end
        credits--;
        number = sent % 65536;
        send_cycle[number] = cycle;
        send_tmpl[number] = int'(w[21:0]);
        if ((int'(w[31:24]) & S_HOLD) != 0)
          hold_frame = sent;
        sent++;
        anchor = cycle;
        send_left--;
        do_send = 1'b1;
        template = int'(w[21:0]);
        if (send_left == 0) begin
          send_left = -1;
          advance();
        end
        continue;
      end
      execute(w, done);
      if (!done || finished)
        return;
    end
    fatal("program loops without waiting");
  endtask

  // ONE CYCLE, AT THE FALLING EDGE
  task automatic step();
    logic         s_credit;
    logic         s_vvalid;
    logic [127:0] s_vdata;
    logic         s_pvalid;
    logic [255:0] s_pdata;
    logic         s_plast;
    logic         vready;
    logic         pready;
    bit           do_send;
    bit           quiet;
    bit           junk;
    int           template;
    logic [543:0] frame;

    s_credit = hdr_credit;
    s_vvalid = verdict_valid;
    s_vdata = verdict_data;
    s_pvalid = punt_valid;
    s_pdata = punt_data;
    s_plast = punt_last;
    if (cycle > watchdog)
      fatal($sformatf("watchdog: command %0d not reached its end by cycle %0d", pc, watchdog));

    // reset: outputs quiet, and junk offered to a port that must ignore it
    quiet = (rst_active && cycle >= quiet_from) || (!rst_active && !first_credit_seen);
    if (quiet && (s_vvalid || s_pvalid))
      fail($sformatf("valid during reset or bank clear: verdict_valid=%0d punt_valid=%0d", s_vvalid, s_pvalid));
    if (rst_active && cycle >= quiet_from && s_credit)
      fail("hdr_credit during reset");
    junk = (rst_active || !first_credit_seen) && !s_credit && junk_en;

    // tref reset armed on a tick
    if (arm_active) begin
      if (!arm_has_target && tk_count[arm_tracker] > arm_seen) begin
        arm_target = tk_prev[arm_tracker] + ticks_ceil(arm_ticks) + arm_offset;
        arm_has_target = 1'b1;
      end
      if (arm_has_target && cycle >= arm_target) begin
        start_tref_reset(arm_length);
        tk_relax_until[arm_tracker] = cycle + 2 * ticks_ceil(1) + 4 * arm_length + 50;
        arm_active = 1'b0;
      end
    end

    program_step(do_send, template);
    if (finished)
      return;
    if (do_send || junk) begin
      frame = frames[do_send ? template : 0];
      hdr_valid = 1'b1;
      hdr_data = frame[511:0];
      hdr_port = frame[515:512];
      hdr_len = frame[541:528];
    end else
      hdr_valid = 1'b0;

    // handshakes
    vready = vbits[(cycle - vsince) % vlen] && (!vreact || s_vvalid);
    pready = pbits[(cycle - psince) % plen] && (!preact || s_pvalid);
    verdict_ready = vready;
    punt_ready = pready;
    if (!(rst_active && power_on_reset && cycle < quiet_from)) begin
      if (vstall && !rst_active && (!s_vvalid || s_vdata != vstall_data))
        fail($sformatf("verdict changed while stalled: valid=%0d\n  was %s\n  now %s", s_vvalid,
                       verdict_text(vstall_data), verdict_text(s_vdata)));
      if (pstall && !rst_active && (!s_pvalid || s_pdata != pstall_data || s_plast != pstall_last))
        fail($sformatf("punt beat changed while stalled: valid=%0d last=%0d", s_pvalid, s_plast));
      if (s_vvalid) begin
        if (vhead_since < 0)
          vhead_since = cycle;
        if (vready) begin
          verdict_moved(s_vdata);
          vhead_since = -1;
        end
      end else
        vhead_since = -1;
      if (s_pvalid && pready)
        punt_moved(s_pdata, s_plast);
      if (pace_left > 0)
        pace_step(s_pvalid && pready, pready);
      vstall = s_vvalid && !vready;
      vstall_data = s_vdata;
      pstall = s_pvalid && !pready;
      pstall_data = s_pdata;
      pstall_last = s_plast;
    end

    // credits
    if (s_credit && !rst_active) begin
      credits++;
      if (credits > DEPTH)
        fail($sformatf("%0d credits held, more than the %0d buffer entries", credits, DEPTH));
      if (!first_credit_seen) begin
        first_credit_seen = 1'b1;
        first_credit_cycle = cycle;
        credit_train = 1;
      end else if (credit_train < DEPTH) begin
        if (last_credit_cycle != cycle - 1)
          fail("gap in the credit train after reset");
        credit_train++;
      end
      last_credit_cycle = cycle;
    end else if (first_credit_seen && credit_train < DEPTH) begin
      fail($sformatf("only %0d credits in a row after reset", credit_train));
      credit_train = DEPTH;
    end
    cycle++;
  endtask

  // MAIN
  initial begin
    int seed;
    core_rst_n = 1'b0;
    tref_rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    hdr_len = '0;
    hdr_port = '0;
    verdict_ready = 1'b0;
    punt_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    errors = 0;
    finished = 1'b0;
    pc = 0;
    sp = 0;
    anchor = 0;
    send_left = -1;
    idle_waiting = 1'b0;
    idle_until = 0;
    idle_since = -1;
    watchdog = 100000;
    // Nothing is judged before the power-on reset has acted.
    rst_active = 1'b1;
    power_on_reset = 1'b1;
    rst_until = 8;
    quiet_from = 5;
    junk_en = 1'b1;
    first_credit_seen = 1'b0;
    first_credit_cycle = 0;
    credit_train = 0;
    last_credit_cycle = 0;
    credits = 0;
    tref_active = 1'b0;
    tref_release_at = 0;
    vlen = 1;
    vbits = 32'h1;
    vsince = 0;
    vreact = 1'b0;
    plen = 1;
    pbits = 32'h1;
    psince = 0;
    preact = 1'b0;
    for (int i = 0; i < 4; i++) begin
      trk_packets[i] = 0;
      trk_bytes[i] = 0;
      trk_first[i] = -1;
      trk_last[i] = -1;
      tk_have_prev[i] = 1'b0;
      tk_prev[i] = 0;
      tk_count[i] = 0;
      tk_first[i] = 0;
      tk_relaxed[i] = 1'b0;
      tk_relax_until[i] = -1;
    end
    rw_latency = -1;
    rw_first = -1;
    rw_count = 0;
    rw_phase = 0;
    arm_active = 1'b0;
    arm_tracker = 0;
    arm_ticks = 0;
    arm_offset = 0;
    arm_length = 0;
    arm_seen = 0;
    arm_has_target = 1'b0;
    arm_target = 0;
    tick_target_set = 1'b0;
    tick_target = 0;
    meas_active = 1'b0;
    meas_start = 0;
    meas_count = 0;
    meas_short = 1'b0;
    hold_frame = 0;
    lat_max = -1;
    pace_beats = 0;
    pace_left = 0;
    pace_first = -1;
    vptr = 0;
    vrep_left = 0;
    vrep_start = 0;
    vrep_len = 0;
    vrep_pos = 0;
    pptr = 0;
    prep_left = 0;
    prep_start = 0;
    prep_len = 0;
    prep_pos = 0;
    pm_entry = '0;
    pm_frame = 0;
    vstall_data = '0;
    pstall_data = '0;
    pstall_last = 1'b0;
    new_segment();

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      test_name = $sformatf("%s_s%0d", test_name, seed);
    $readmemh({"tests/cases/", test_name, ".prog.hex"}, prog);
    $readmemh({"tests/cases/", test_name, ".frames.hex"}, frames);
    $readmemh({"tests/cases/", test_name, ".vtmpl.hex"}, vtmpl);
    $readmemh({"tests/cases/", test_name, ".vexp.hex"}, vexp);
    $readmemh({"tests/cases/", test_name, ".ptmpl.hex"}, ptmpl);
    $readmemh({"tests/cases/", test_name, ".pexp.hex"}, pexp);
    tref_period_ns = prog[0][47:32] == '0 ? 3.2 : real'(prog[0][47:32]) / 1000.0;
    tick_ps = TREF_PERIODS * int'(tref_period_ns * 1000.0 + 0.5);
    $display("bench: case %s, core period %0.3f ns, tref period %0.3f ns", test_name, period_ns, tref_period_ns);
    if (prog[0][63:56] != OP_POWER_ON || prog[1][63:56] != OP_WATCHDOG) begin
      $display("ERROR: tests/cases/%s.prog.hex is missing or not a program", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    forever begin
      @(negedge core_clk);
      step();
    end
  end

endmodule
