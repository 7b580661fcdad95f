`timescale 1ns / 1ps

module xprop_tb;

  localparam int CYCLES      = 1200;
  localparam int RESET_LEN   = 16;
  localparam int CHECK_FROM  = 6;      // the synchronized reset has acted by then

  // PORTS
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

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #0.444 core_clk = ~core_clk;
  end

  initial begin
    tref_clk = 1'b0;
    #0.317;
    forever #1.6 tref_clk = ~tref_clk;
  end

  // FRAMES
  localparam logic [47:0] ROUTER = 48'h02_00_00_00_00_01;
  localparam logic [47:0] CPU    = 48'h02_00_00_00_00_CC;
  localparam logic [47:0] HOST_A = 48'h02_1A_2B_3C_4D_5E;

  // {length, port, header}
  typedef logic [529:0] frame_t;

  function automatic frame_t frame(logic [511:0] data, logic [13:0] len, logic [3:0] port);
    return {len, port, data};
  endfunction

  function automatic logic [511:0] put(logic [511:0] data, int offset, logic [7:0] value);
    data[511 - 8 * offset -: 8] = value;
    return data;
  endfunction

  function automatic logic [511:0] put16(logic [511:0] data, int offset, logic [15:0] value);
    return put(put(data, offset, value[15:8]), offset + 1, value[7:0]);
  endfunction

  function automatic logic [511:0] macs(logic [47:0] dst, logic [47:0] src);
    logic [511:0] data;
    data = '0;
    data[511:464] = dst;
    data[463:416] = src;
    return data;
  endfunction

  function automatic frame_t session_frame(logic [47:0] src, logic [15:0] sid, logic [15:0] protocol,
                                           logic [13:0] len, logic [3:0] port);
    logic [511:0] data;
    data = macs(ROUTER, src);
    data = put16(data, 12, 16'h8864);
    data = put(data, 14, 8'h11);
    data = put16(data, 16, sid);
    data = put16(data, 18, 16'(len - 20));
    data = put16(data, 20, protocol);
    return frame(data, len, port);
  endfunction

  function automatic frame_t discovery_frame(logic [47:0] src);
    logic [511:0] data;
    data = macs(48'hFFFF_FFFF_FFFF, src);
    data = put16(data, 12, 16'h8863);
    data = put(data, 14, 8'h11);
    data = put(data, 15, 8'h09);
    return frame(data, 14'd60, 4'd1);
  endfunction

  function automatic frame_t config_frame(logic [7:0] opcode, logic [7:0] flags, logic [15:0] tag,
                                          logic [47:0] mac, logic [15:0] sid);
    logic [511:0] data;
    data = macs(48'h02_00_00_00_00_FE, CPU);
    data = put16(data, 12, 16'h88B5);
    data = put(data, 14, opcode);
    data = put(data, 15, flags);
    data = put16(data, 16, tag);
    data = put16(data, 18, 16'd5);
    data[351:304] = mac;
    data = put16(data, 26, sid);
    data = put16(data, 32, 16'd1500);
    data = put16(data, 34, 16'd300);
    data = put16(data, 36, 16'd100);
    return frame(data, 14'd64, 4'd15);
  endfunction

  function automatic frame_t other_frame();
    logic [511:0] data;
    data = macs(ROUTER, HOST_A);
    data = put16(data, 12, 16'h0800);
    return frame(data, 14'd64, 4'd0);
  endfunction

  frame_t script [32];
  int     script_len;

  initial begin
    int n;
    n = 0;
    script[n++] = session_frame(48'h02_00_00_00_10_01, 16'h0101, 16'h0021, 14'd64, 4'd0);
    script[n++] = session_frame(48'h02_00_00_00_10_02, 16'h0102, 16'h0021, 14'd200, 4'd1);
    script[n++] = discovery_frame(48'h02_00_00_00_10_03);
    script[n++] = config_frame(8'h01, 8'h00, 16'h0001, HOST_A, 16'h0042);
    script[n++] = config_frame(8'h03, 8'h03, 16'h0002, HOST_A, 16'h0042);
    for (int i = 0; i < 6; i++)
      script[n++] = session_frame(HOST_A, 16'h0042, 16'h0021, 14'(100 + 300 * i), 4'(i % 2));
    script[n++] = session_frame(HOST_A, 16'h0042, 16'hC021, 14'd64, 4'd0);
    script[n++] = other_frame();
    script[n++] = session_frame(48'h02_00_00_00_10_04, 16'h0104, 16'h0021, 14'd60, 4'd0);
    script[n++] = config_frame(8'h05, 8'h00, 16'h0003, '0, '0);
    script[n++] = config_frame(8'h04, 8'h01, 16'h0004, '0, '0);
    for (int i = 0; i < 6; i++)
      script[n++] = session_frame(48'h02_00_00_00_20_00 + 48'(i), 16'h0200, 16'h0021, 14'd64, 4'd0);
    script_len = n;
  end

  // STIMULUS AND CHECK
  int       cycle;
  int       credits;
  int       next_frame;
  int       unknown;
  int       verdicts;
  int       beats;
  logic [15:0] lfsr;

  initial begin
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
    credits = 0;
    next_frame = 0;
    unknown = 0;
    verdicts = 0;
    beats = 0;
    lfsr = 16'hACE1;
    #13 tref_rst_n = 1'b1;
  end

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  always @(negedge core_clk) begin
    // outputs settle before the falling edge
    if (cycle >= CHECK_FROM && !(known(hdr_credit) && known(verdict_valid) && known(punt_valid) && known(punt_last))) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown control output in cycle %0d: hdr_credit=%b verdict_valid=%b punt_valid=%b punt_last=%b",
                 cycle, hdr_credit, verdict_valid, punt_valid, punt_last);
    end
    if (core_rst_n && hdr_credit === 1'b1)
      credits++;
    if (cycle == RESET_LEN)
      core_rst_n = 1'b1;

    // ready inputs low for a while after the reset, then toggling
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    verdict_ready = cycle > 400 && (lfsr[0] | lfsr[3]);
    punt_ready = cycle > 450 && (lfsr[1] | lfsr[5]);
    if (verdict_valid === 1'b1 && verdict_ready)
      verdicts++;
    if (punt_valid === 1'b1 && punt_ready)
      beats++;

    // one frame every other cycle while a credit is held
    hdr_valid = 1'b0;
    if (core_rst_n && cycle % 2 == 0 && credits > 0 && next_frame < script_len) begin
      hdr_valid = 1'b1;
      {hdr_len, hdr_port, hdr_data} = script[next_frame];
      credits--;
      next_frame++;
    end

    cycle++;
    if (cycle == CYCLES) begin
      if (unknown == 0)
        $display("XPROP PASS: %0d cycles checked, %0d frames sent, %0d verdicts, %0d punt beats, no unknown control output",
                 CYCLES - CHECK_FROM, next_frame, verdicts, beats);
      else
        $display("XPROP FAIL: %0d cycles with an unknown control output, %0d frames sent, %0d verdicts, %0d punt beats",
                 unknown, next_frame, verdicts, beats);
      $finish;
    end
  end

endmodule
