// Session update pipeline: state read, token bucket refill and check, counters, forwarding, state write.
module pse_session
  import pse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // ITEM IN LOOKUP CYCLE
  input  logic                  item_data,          // data frame, looked up
  input  logic                  item_refresh,
  input  logic [INDEX_W-1:0]    item_refresh_index,
  input  logic [TIME_W-1:0]     item_time,
  input  logic [LEN_W-1:0]      item_len,
  input  logic [LEN_W-1:0]      item_info_len,

  // LOOKUP RESULT
  input  logic                  lk_hit,
  input  logic [INDEX_W-1:0]    lk_index,

  // CONFIGURATION ACCESS
  input  logic                  cs_valid,
  input  logic [1:0]            cs_op,
  input  logic                  cs_clear,
  input  logic [INDEX_W-1:0]    cs_index,
  input  logic [LEN_W-1:0]      cs_mru,
  input  logic [RATE_W-1:0]     cs_rate,
  input  logic [BURST_W-1:0]    cs_burst,
  input  logic                  cs_police,
  input  logic                  cs_block,
  input  logic [TIME_W-1:0]     cs_time,
  output logic                  sc_valid,
  output logic [PACKETS_W-1:0]  sc_packets,
  output logic [BYTES_W-1:0]    sc_bytes,

  // OUTCOME, VERDICT CYCLE
  output logic [3:0]            update_reason
);

  typedef enum logic [1:0] {
    ACCESS_FRAME   = 2'd0,
    ACCESS_REFRESH = 2'd1,
    ACCESS_WRITE   = 2'd2,
    ACCESS_READ    = 2'd3
  } access_t;

  localparam int HOLDS    = (LOOKUP_STAGES + 1) / 2;
  localparam int COST_W   = LEN_W + 8;

  // Refill sums hold rate x (now - t + 2^16) plus a full bucket, and are
  // taken modulo 2^34 once the correction is added.
  localparam int SUM_W = TIME_W + RATE_W + 2;

  typedef logic [SUM_W-1:0] sum_t;

  function automatic sum_t csa_sum(input sum_t a, input sum_t b, input sum_t c);
    return a ^ b ^ c;
  endfunction

  function automatic sum_t csa_carry(input sum_t a, input sum_t b, input sum_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  typedef struct packed {
    logic [INDEX_W-1:0] refresh_index;
    logic [TIME_W-1:0]  stamp;
    logic [LEN_W-1:0]   len;
    logic [LEN_W-1:0]   info_len;
  } item_t;

  // LOOKUP WAIT
  // Items are issued at least two cycles apart, so each hold register keeps an
  // item for two cycles and one register covers two cycles of the lookup.
  logic [LOOKUP_STAGES:0] data_valid;
  logic [LOOKUP_STAGES:0] refresh_valid;
  item_t                  held [HOLDS + 1];

  assign data_valid[0]    = item_data;
  assign refresh_valid[0] = item_refresh;
  assign held[0]          = '{item_refresh_index, item_time, item_len, item_info_len};

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid[LOOKUP_STAGES:1]    <= '0;
      refresh_valid[LOOKUP_STAGES:1] <= '0;
    end else begin
      data_valid[LOOKUP_STAGES:1]    <= data_valid[LOOKUP_STAGES-1:0];
      refresh_valid[LOOKUP_STAGES:1] <= refresh_valid[LOOKUP_STAGES-1:0];
    end
  end

  for (genvar j = 1; j <= HOLDS; j++) begin : g_hold
    logic hold_clk;
    logic hold_load;

    assign hold_load = data_valid[2 * (j - 1)] | refresh_valid[2 * (j - 1)];

    pse_clock_gate u_gate_hold (
      .clk     (clk),
      .enable  (hold_load),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    item_t hold_q;

    always_ff @(posedge hold_clk) begin
      hold_q <= held[j - 1];
    end

    assign held[j] = hold_q;
  end

  // STATE ADDRESS
  item_t                 waiting;
  logic                  access;
  access_t               access_kind;
  logic [INDEX_W-1:0]    access_index;
  logic [TIME_W-1:0]     access_time;
  logic                  write;
  logic [INDEX_W-1:0]    write_index;
  logic [RECORD_W-1:0]   record_read;
  logic [RECORD_W-1:0]   record_write;

  assign access = (data_valid[LOOKUP_STAGES] & lk_hit) | refresh_valid[LOOKUP_STAGES] | cs_valid;

  assign waiting = held[HOLDS];

  always_comb begin
    if (cs_valid && cs_op == SOP_WRITE_PARAMS) begin
      access_kind  = ACCESS_WRITE;
      access_index = cs_index;
      access_time  = cs_time;
    end else if (cs_valid) begin
      access_kind  = ACCESS_READ;
      access_index = cs_index;
      access_time  = cs_time;
    end else if (refresh_valid[LOOKUP_STAGES]) begin
      access_kind  = ACCESS_REFRESH;
      access_index = waiting.refresh_index;
      access_time  = waiting.stamp;
    end else begin
      access_kind  = ACCESS_FRAME;
      access_index = lk_index;
      access_time  = waiting.stamp;
    end
  end

  // STATE MACROS
  // The read and the write of one macro never meet, because the issue rule
  // keeps every read off the cycle of an earlier item's write.
  for (genvar m = 0; m < 4; m++) begin : g_state
    pse_state_ram u_state (
      .clk   (clk),
      .ce    (access | write),
      .we    (write),
      .addr  (write ? write_index : access_index),
      .wdata (record_write[m * PART_W +: PART_W]),
      .rdata (record_read[m * PART_W +: PART_W])
    );
  end

  // RECORD READ STAGE
  logic                  s8_valid;
  access_t               s8_kind;
  logic [INDEX_W-1:0]    s8_index;
  logic [TIME_W-1:0]     s8_now;
  logic [LEN_W-1:0]      s8_len;
  logic [LEN_W-1:0]      s8_info_len;
  logic                  s8_clear;
  logic [LEN_W-1:0]      s8_mru;
  logic [RATE_W-1:0]     s8_rate;
  logic [BURST_W-1:0]    s8_burst;
  logic                  s8_police;
  logic                  s8_block;
  logic                  s8_clk;

  pse_clock_gate u_gate_s8 (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_kind     <= access_kind;
    s8_index    <= access_index;
    s8_now      <= access_time;
    s8_len      <= waiting.len;
    s8_info_len <= waiting.info_len;
    s8_clear    <= cs_valid & cs_clear;
    s8_mru      <= cs_mru;
    s8_rate     <= cs_rate;
    s8_burst    <= cs_burst;
    s8_police   <= cs_police;
    s8_block    <= cs_block;
  end

  // REFILL PRODUCT
  // The elapsed time (now - t) mod 2^16 is never formed. Its product with the
  // rate is rate x now + rate x ~t + rate, less rate x 2^16 when now >= t.
  // Every row of that sum is ready one gate after the macro output, so the
  // rows and the stored tokens are reduced to six carry-save rows here, and
  // the one compare that the correction needs goes through a register to the
  // next cycle.
  logic [TIME_W-1:0]     stored_time;
  logic [RATE_W-1:0]     stored_rate;
  logic                  params_written;
  logic                  not_wrapped;
  sum_t                  level_0 [34];
  sum_t                  level_1 [23];
  sum_t                  level_2 [16];
  sum_t                  level_3 [11];
  sum_t                  level_4 [8];
  sum_t                  level_5 [6];

  assign stored_time    = record_read[REC_TIME +: TIME_W];
  assign stored_rate    = record_read[REC_RATE +: RATE_W];
  assign params_written = s8_kind == ACCESS_WRITE;
  assign not_wrapped    = s8_now >= stored_time;

  always_comb begin
    for (int i = 0; i < TIME_W; i++) begin
      level_0[i]          = s8_now[i] ? SUM_W'(stored_rate) << i : '0;
      level_0[TIME_W + i] = stored_time[i] ? '0 : SUM_W'(stored_rate) << i;
    end
    level_0[32] = SUM_W'(stored_rate);
    level_0[33] = SUM_W'(record_read[REC_TOKENS +: TOKEN_W]);

    for (int g = 0; g < 11; g++) begin
      level_1[2 * g]     = csa_sum(level_0[3 * g], level_0[3 * g + 1], level_0[3 * g + 2]);
      level_1[2 * g + 1] = csa_carry(level_0[3 * g], level_0[3 * g + 1], level_0[3 * g + 2]);
    end
    level_1[22] = level_0[33];

    for (int g = 0; g < 7; g++) begin
      level_2[2 * g]     = csa_sum(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
      level_2[2 * g + 1] = csa_carry(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
    end
    level_2[14] = level_1[21];
    level_2[15] = level_1[22];

    for (int g = 0; g < 5; g++) begin
      level_3[2 * g]     = csa_sum(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
      level_3[2 * g + 1] = csa_carry(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
    end
    level_3[10] = level_2[15];

    for (int g = 0; g < 3; g++) begin
      level_4[2 * g]     = csa_sum(level_3[3 * g], level_3[3 * g + 1], level_3[3 * g + 2]);
      level_4[2 * g + 1] = csa_carry(level_3[3 * g], level_3[3 * g + 1], level_3[3 * g + 2]);
    end
    level_4[6] = level_3[9];
    level_4[7] = level_3[10];

    for (int g = 0; g < 2; g++) begin
      level_5[2 * g]     = csa_sum(level_4[3 * g], level_4[3 * g + 1], level_4[3 * g + 2]);
      level_5[2 * g + 1] = csa_carry(level_4[3 * g], level_4[3 * g + 1], level_4[3 * g + 2]);
    end
    level_5[4] = level_4[6];
    level_5[5] = level_4[7];
  end

  // REFILL STAGE
  logic                  s9_valid;
  access_t               s9_kind;
  logic [INDEX_W-1:0]    s9_index;
  logic [TIME_W-1:0]     s9_now;
  logic [LEN_W-1:0]      s9_len;
  logic [LEN_W-1:0]      s9_info_len;
  logic                  s9_clear;
  logic [LEN_W-1:0]      s9_mru;
  logic [RATE_W-1:0]     s9_rate;
  logic [BURST_W-1:0]    s9_burst;
  logic                  s9_police;
  logic                  s9_block;
  logic [PACKETS_W-1:0]  s9_packets;
  logic [BYTES_W-1:0]    s9_bytes;
  sum_t                  s9_rows [6];
  logic                  s9_wrap_fix;
  logic                  s9_clk;

  pse_clock_gate u_gate_s9 (
    .clk     (clk),
    .enable  (s8_valid),
    .scan_en (scan_en),
    .gclk    (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_kind     <= s8_kind;
    s9_index    <= s8_index;
    s9_now      <= s8_now;
    s9_len      <= s8_len;
    s9_info_len <= s8_info_len;
    s9_clear    <= s8_clear;
    s9_packets  <= record_read[REC_PACKETS +: PACKETS_W];
    s9_bytes    <= record_read[REC_BYTES +: BYTES_W];
    for (int k = 0; k < 6; k++) begin
      s9_rows[k] <= level_5[k];
    end
    s9_wrap_fix <= not_wrapped;
    if (params_written) begin
      s9_mru    <= s8_mru;
      s9_rate   <= s8_rate;
      s9_burst  <= s8_burst;
      s9_police <= s8_police;
      s9_block  <= s8_block;
    end else begin
      s9_mru    <= record_read[REC_MRU +: LEN_W];
      s9_rate   <= stored_rate;
      s9_burst  <= record_read[REC_BURST +: BURST_W];
      s9_police <= record_read[REC_POLICE];
      s9_block  <= record_read[REC_BLOCK];
    end
  end

  // REFILLED CANDIDATES
  // One candidate comes from the stored record and one from the result of the
  // item two cycles ahead, which is at most one tick older than this one.
  logic                  r_valid;
  logic [INDEX_W-1:0]    r_index;
  logic                  r_time_odd;         // the result's time has one tick of parity
  logic [TOKEN_W-1:0]    r_tokens;
  logic [PACKETS_W-1:0]  r_packets;
  logic [BYTES_W-1:0]    r_bytes;

  logic [TOKEN_W-1:0]    burst_tokens;
  logic [COST_W-1:0]     s9_cost;
  logic                  burst_covers;
  logic [TOKEN_W-1:0]    total;
  logic                  over_burst;
  logic                  over_cost;
  logic [TOKEN_W-1:0]    stored_refilled;
  logic                  stored_conform;
  logic                  forward_hit;
  logic                  tick;
  logic [TOKEN_W-1:0]    tick_rate;
  logic [TOKEN_W-1:0]    forward_total;
  logic                  forward_over_burst;
  logic                  forward_over_cost;
  logic [TOKEN_W-1:0]    forward_refilled;
  logic                  forward_conform;
  logic                  mru_fail;

  assign burst_tokens = {s9_burst, 12'h000};
  assign s9_cost      = {s9_len, 8'h00};
  assign burst_covers = burst_tokens >= TOKEN_W'(s9_cost);

  // Each compare against the burst or the cost is its own carry tree on the
  // rows, so no compare waits for the sum. The correction for now >= t is
  // ~(rate << 16) + 1, whose +1 goes into bit 0 of a carry row, which is
  // always zero.
  sum_t correction;

  assign correction = s9_wrap_fix ? ~(SUM_W'(s9_rate) << TIME_W) : '0;

  function automatic logic at_least(input sum_t row_0, input sum_t row_1, input sum_t row_2,
                                    input sum_t row_3, input sum_t row_4, input sum_t row_5,
                                    input sum_t fix, input logic fix_in, input logic [TOKEN_W-1:0] limit);
    sum_t a;
    sum_t b;
    sum_t c;
    sum_t d;
    sum_t e;
    sum_t f;
    sum_t g;
    sum_t h;
    sum_t difference;
    a = csa_sum(row_0, row_1, row_2);
    b = csa_carry(row_0, row_1, row_2);
    c = csa_sum(row_3, row_4, row_5);
    d = csa_carry(row_3, row_4, row_5);
    e = csa_sum(fix, ~SUM_W'(limit), a);
    f = csa_carry(fix, ~SUM_W'(limit), a);
    g = csa_sum(b, c, d);
    h = csa_carry(b, c, d);
    a = csa_sum(e, f, g);
    b = csa_carry(e, f, g);
    c = csa_sum(a, b, h);
    d = csa_carry(a, b, h);
    d[0] = fix_in;
    difference = c + d + 1'b1;
    return ~difference[SUM_W-1];
  endfunction

  // SUM OF ROWS
  // Only the low bits of the sum are formed, since the sum is used only when
  // it is below the burst.
  typedef logic [TOKEN_W-1:0] low_t;

  function automatic low_t low_sum(input low_t a, input low_t b, input low_t c);
    return a ^ b ^ c;
  endfunction

  function automatic low_t low_carry(input low_t a, input low_t b, input low_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  low_t sum_a;
  low_t sum_b;
  low_t sum_c;
  low_t sum_d;
  low_t sum_e;
  low_t sum_f;
  low_t sum_g;
  low_t sum_h;
  low_t sum_i;
  low_t sum_j;

  assign sum_a = low_sum(low_t'(s9_rows[0]), low_t'(s9_rows[1]), low_t'(s9_rows[2]));
  assign sum_b = low_carry(low_t'(s9_rows[0]), low_t'(s9_rows[1]), low_t'(s9_rows[2]));
  assign sum_c = low_sum(low_t'(s9_rows[3]), low_t'(s9_rows[4]), low_t'(s9_rows[5]));
  assign sum_d = low_carry(low_t'(s9_rows[3]), low_t'(s9_rows[4]), low_t'(s9_rows[5]));
  assign sum_e = low_sum(sum_a, sum_b, low_t'(correction));
  assign sum_f = low_carry(sum_a, sum_b, low_t'(correction));
  assign sum_g = low_sum(sum_c, sum_d, sum_e);
  assign sum_h = low_carry(sum_c, sum_d, sum_e);
  assign sum_i = low_sum(sum_f, sum_g, sum_h);
  assign sum_j = low_carry(sum_f, sum_g, sum_h);
  assign total = sum_i + {sum_j[TOKEN_W-1:1], sum_j[0] | s9_wrap_fix};
  assign over_burst = at_least(s9_rows[0], s9_rows[1], s9_rows[2], s9_rows[3], s9_rows[4], s9_rows[5],
                               correction, s9_wrap_fix, burst_tokens);
  assign over_cost  = at_least(s9_rows[0], s9_rows[1], s9_rows[2], s9_rows[3], s9_rows[4], s9_rows[5],
                               correction, s9_wrap_fix, TOKEN_W'(s9_cost));

  // A parameter write leaves with a full bucket of the new burst.
  assign stored_refilled = over_burst | s9_kind == ACCESS_WRITE ? burst_tokens : total;
  assign stored_conform  = burst_covers & over_cost;

  assign forward_hit        = r_valid & (r_index == s9_index);
  assign tick               = s9_now[0] ^ r_time_odd;
  assign tick_rate          = tick ? TOKEN_W'(s9_rate) : '0;
  assign forward_total      = r_tokens + tick_rate;
  assign forward_over_burst = (TOKEN_W + 1)'(r_tokens) + (TOKEN_W + 1)'(tick_rate) >= (TOKEN_W + 1)'(burst_tokens);
  assign forward_over_cost  = (TOKEN_W + 1)'(r_tokens) + (TOKEN_W + 1)'(tick_rate) >= (TOKEN_W + 1)'(s9_cost);
  assign forward_refilled   = forward_over_burst ? burst_tokens : forward_total;
  assign forward_conform    = burst_covers & forward_over_cost;

  assign mru_fail = s9_info_len > s9_mru;

  // UPDATE STAGE
  logic                  s10_valid;
  access_t               s10_kind;
  logic [INDEX_W-1:0]    s10_index;
  logic [TIME_W-1:0]     s10_now;
  logic [LEN_W-1:0]      s10_len;
  logic                  s10_clear;
  logic [TOKEN_W-1:0]    s10_stored_refilled;
  logic                  s10_stored_conform;
  logic [TOKEN_W-1:0]    s10_forward_refilled;
  logic                  s10_forward_conform;
  logic                  s10_forward;
  logic                  s10_mru_fail;
  logic [LEN_W-1:0]      s10_mru;
  logic [RATE_W-1:0]     s10_rate;
  logic [BURST_W-1:0]    s10_burst;
  logic                  s10_police;
  logic                  s10_block;
  logic [PACKETS_W-1:0]  s10_packets;
  logic [BYTES_W-1:0]    s10_bytes;
  logic                  s10_clk;

  pse_clock_gate u_gate_s10 (
    .clk     (clk),
    .enable  (s9_valid),
    .scan_en (scan_en),
    .gclk    (s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    s10_kind             <= s9_kind;
    s10_index            <= s9_index;
    s10_now              <= s9_now;
    s10_len              <= s9_len;
    s10_clear            <= s9_clear;
    s10_stored_refilled  <= stored_refilled;
    s10_stored_conform   <= stored_conform;
    s10_forward_refilled <= forward_refilled;
    s10_forward_conform  <= forward_conform;
    s10_forward          <= forward_hit;
    s10_mru_fail         <= mru_fail;
    s10_mru              <= s9_mru;
    s10_rate             <= s9_rate;
    s10_burst            <= s9_burst;
    s10_police           <= s9_police;
    s10_block            <= s9_block;
    s10_packets          <= s9_packets;
    s10_bytes            <= s9_bytes;
  end

  // SESSION UPDATE
  // Both sources are added and subtracted side by side, and the forward
  // select comes last, so that it never waits at the head of a carry chain.
  logic                  conform;
  logic                  passed;
  logic                  spend;
  logic [TOKEN_W-1:0]    stored_spent;
  logic [TOKEN_W-1:0]    forward_spent;
  logic [PACKETS_W-1:0]  stored_packets_up;
  logic [PACKETS_W-1:0]  forward_packets_up;
  logic [BYTES_W-1:0]    stored_bytes_up;
  logic [BYTES_W-1:0]    forward_bytes_up;
  logic [TOKEN_W-1:0]    tokens_new;
  logic [PACKETS_W-1:0]  packets_new;
  logic [BYTES_W-1:0]    bytes_new;
  logic [3:0]            reason;

  assign conform = s10_forward ? s10_forward_conform : s10_stored_conform;

  assign passed = s10_kind == ACCESS_FRAME & ~s10_block & ~s10_mru_fail & (~s10_police | conform);
  assign spend  = passed & s10_police;

  assign stored_spent  = s10_stored_refilled - TOKEN_W'({s10_len, 8'h00});
  assign forward_spent = s10_forward_refilled - TOKEN_W'({s10_len, 8'h00});

  assign stored_packets_up  = s10_packets + 1'b1;
  assign forward_packets_up = r_packets + 1'b1;
  assign stored_bytes_up    = s10_bytes + BYTES_W'(s10_len);
  assign forward_bytes_up   = r_bytes + BYTES_W'(s10_len);

  always_comb begin
    case ({s10_forward, spend})
      2'b11:   tokens_new = forward_spent;
      2'b10:   tokens_new = s10_forward_refilled;
      2'b01:   tokens_new = stored_spent;
      default: tokens_new = s10_stored_refilled;
    endcase

    case ({s10_clear, s10_forward, passed})
      3'b011:  packets_new = forward_packets_up;
      3'b010:  packets_new = r_packets;
      3'b001:  packets_new = stored_packets_up;
      3'b000:  packets_new = s10_packets;
      default: packets_new = '0;
    endcase

    case ({s10_clear, s10_forward, passed})
      3'b011:  bytes_new = forward_bytes_up;
      3'b010:  bytes_new = r_bytes;
      3'b001:  bytes_new = stored_bytes_up;
      3'b000:  bytes_new = s10_bytes;
      default: bytes_new = '0;
    endcase
  end

  always_comb begin
    if (s10_block) begin
      reason = RSN_BLOCKED;
    end else if (s10_mru_fail) begin
      reason = RSN_MRU;
    end else if (s10_police & ~conform) begin
      reason = RSN_POLICED;
    end else begin
      reason = RSN_NONE;
    end
  end

  assign write        = s10_valid;
  assign write_index  = s10_index;
  assign record_write = {s10_block, s10_police, s10_burst, s10_rate, s10_now,
                         packets_new, s10_mru, tokens_new, bytes_new};

  // RESULT
  logic result_clk;
  logic outcome_clk;
  logic frame_update;

  assign frame_update = s10_valid & s10_kind == ACCESS_FRAME;

  pse_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (s10_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    r_index    <= s10_index;
    r_time_odd <= s10_now[0];
    r_tokens   <= tokens_new;
    r_packets  <= packets_new;
    r_bytes    <= bytes_new;
  end

  pse_clock_gate u_gate_outcome (
    .clk     (clk),
    .enable  (frame_update),
    .scan_en (scan_en),
    .gclk    (outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    update_reason <= reason;
  end

  // Configuration accesses run alone in the pipeline, so the update registers
  // still hold the counters as read when the response is taken.
  assign sc_packets = s10_packets;
  assign sc_bytes   = s10_bytes;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid  <= 1'b0;
      s9_valid  <= 1'b0;
      s10_valid <= 1'b0;
      r_valid   <= 1'b0;
      sc_valid  <= 1'b0;
    end else begin
      s8_valid  <= access;
      s9_valid  <= s8_valid;
      s10_valid <= s9_valid;
      r_valid   <= s10_valid;
      sc_valid  <= s10_valid & (s10_kind == ACCESS_WRITE | s10_kind == ACCESS_READ);
    end
  end

endmodule
