// Verdict assembly, verdict queue and verdict out.
module pse_verdict
  import pse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // ITEM IN LOOKUP CYCLE
  input  logic                   item_frame,
  input  frame_class_t           item_class,
  input  logic                   item_cfg_accept,
  input  logic [SEQ_W-1:0]       item_seq,
  input  logic [PORT_W-1:0]      item_port,
  input  logic [LEN_W-1:0]       item_len,
  input  logic [1:0]             item_tags,
  input  logic [15:0]            item_protocol,
  input  logic [15:0]            item_session_id,
  input  logic [11:0]            item_outer_vid,
  input  logic [11:0]            item_inner_vid,

  // LATER RESULTS
  input  logic                   lk_hit,
  input  logic [INDEX_W-1:0]     lk_index,
  input  logic                   punt_drop,
  input  logic [3:0]             update_reason,

  // ROOM
  input  logic                   frame_issued,
  output logic [3:0]             verdict_room,

  // VERDICT OUT
  output logic                   verdict_valid,
  output logic [VERDICT_W-1:0]   verdict_data,
  input  logic                   verdict_ready
);

  // The output register is the eighth place of the queue.
  localparam int RING   = VFIFO_DEPTH - 1;
  localparam int RING_W = $clog2(RING);
  localparam int LAST   = VERDICT_CYCLE - LOOKUP_CYCLE;
  localparam int LATE   = HIT_CYCLE + 1 - LOOKUP_CYCLE;

  typedef struct packed {
    frame_class_t       frame_class;
    logic               cfg_accept;
    logic [SEQ_W-1:0]   seq;
    logic [PORT_W-1:0]  port;
    logic [LEN_W-1:0]   len;
    logic [1:0]         tags;
    logic [15:0]        protocol;
    logic [15:0]        session_id;
    logic [11:0]        outer_vid;
    logic [11:0]        inner_vid;
  } fields_t;

  typedef struct packed {
    logic               hit;
    logic [INDEX_W-1:0] index;
    logic               drop;
  } lookup_t;

  function automatic logic [RING_W-1:0] next_slot(input logic [RING_W-1:0] slot);
    return slot == RING_W'(RING - 1) ? '0 : slot + 1'b1;
  endfunction

  // FRAME POSITIONS
  logic [LAST:0]         stage;
  logic                  late_now;
  logic                  done_now;

  assign stage[0] = item_frame;
  assign late_now = stage[LATE];
  assign done_now = stage[LAST];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage[LAST:1] <= '0;
    end else begin
      stage[LAST:1] <= stage[LAST-1:0];
    end
  end

  // LOOKUP RESULT
  logic                  hit_clk;
  logic                  hit_q;
  logic [INDEX_W-1:0]    index_q;

  pse_clock_gate u_gate_hit (
    .clk     (clk),
    .enable  (stage[HIT_CYCLE - LOOKUP_CYCLE]),
    .scan_en (scan_en),
    .gclk    (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_q   <= lk_hit;
    index_q <= lk_index;
  end

  // QUEUE
  // A place is taken in the lookup cycle, completed when the lookup and punt
  // results arrive, and closed when the session outcome is known.
  logic [RING_W-1:0]     open_slot;
  logic [RING_W-1:0]     late_slot;
  logic [RING_W-1:0]     done_slot;
  logic [RING_W-1:0]     head_slot;
  logic [RING-1:0]       complete;
  logic                  head_now;
  logic                  head_ready;
  logic                  load;
  fields_t               fields [RING];
  lookup_t               results [RING];
  logic [3:0]            outcome [RING];
  fields_t               head_fields;
  lookup_t               head_results;
  logic [3:0]            head_outcome;

  for (genvar s = 0; s < RING; s++) begin : g_slot
    logic fields_clk;
    logic results_clk;
    logic outcome_clk;
    logic fields_load;
    logic results_load;
    logic outcome_load;

    assign fields_load  = stage[0] & open_slot == RING_W'(s);
    assign results_load = late_now & late_slot == RING_W'(s);
    assign outcome_load = done_now & done_slot == RING_W'(s);

    pse_clock_gate u_gate_fields (
      .clk     (clk),
      .enable  (fields_load),
      .scan_en (scan_en),
      .gclk    (fields_clk)
    );

    pse_clock_gate u_gate_results (
      .clk     (clk),
      .enable  (results_load),
      .scan_en (scan_en),
      .gclk    (results_clk)
    );

    pse_clock_gate u_gate_outcome (
      .clk     (clk),
      .enable  (outcome_load),
      .scan_en (scan_en),
      .gclk    (outcome_clk)
    );

    fields_t    fields_q;
    lookup_t    results_q;
    logic [3:0] outcome_q;

    always_ff @(posedge fields_clk) begin
      fields_q <= {item_class, item_cfg_accept, item_seq, item_port, item_len, item_tags,
                   item_protocol, item_session_id, item_outer_vid, item_inner_vid};
    end

    always_ff @(posedge results_clk) begin
      results_q <= {hit_q, index_q, punt_drop};
    end

    always_ff @(posedge outcome_clk) begin
      outcome_q <= update_reason;
    end

    assign fields[s]  = fields_q;
    assign results[s] = results_q;
    assign outcome[s] = outcome_q;
  end

  assign head_fields  = fields[head_slot];
  assign head_results = results[head_slot];
  assign head_now     = done_now & done_slot == head_slot;
  assign head_outcome = head_now ? update_reason : outcome[head_slot];
  assign head_ready   = complete[head_slot] | head_now;
  assign load         = head_ready & (~verdict_valid | verdict_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_slot <= '0;
      late_slot <= '0;
      done_slot <= '0;
      head_slot <= '0;
      complete  <= '0;
    end else begin
      if (stage[0]) begin
        open_slot <= next_slot(open_slot);
      end
      if (late_now) begin
        late_slot <= next_slot(late_slot);
      end
      if (done_now) begin
        done_slot <= next_slot(done_slot);
      end
      if (load) begin
        head_slot <= next_slot(head_slot);
      end
      for (int s = 0; s < RING; s++) begin
        if (load && head_slot == RING_W'(s)) begin
          complete[s] <= 1'b0;
        end else if (done_now && done_slot == RING_W'(s)) begin
          complete[s] <= 1'b1;
        end
      end
    end
  end

  // ASSEMBLY
  logic                  looked_up;
  logic                  hit;
  logic [3:0]            action;
  logic [3:0]            reason;
  logic [VERDICT_W-1:15] verdict;
  logic [VERDICT_W-1:15] verdict_q;

  assign looked_up = head_fields.frame_class == CLASS_DISCOVERY
                   | head_fields.frame_class == CLASS_LCP_ECHO
                   | head_fields.frame_class == CLASS_CONTROL
                   | head_fields.frame_class == CLASS_DATA;
  assign hit       = looked_up & head_results.hit;

  always_comb begin
    case (head_fields.frame_class)
      CLASS_CONFIG: begin
        action = ACT_CONFIG;
        reason = head_fields.cfg_accept ? RSN_CONFIG_OK : RSN_CONFIG_DROP;
      end
      CLASS_MALFORMED: begin
        action = ACT_DROP;
        reason = RSN_MALFORMED;
      end
      CLASS_DISCOVERY: begin
        action = ACT_HOST;
        reason = RSN_DISCOVERY;
      end
      CLASS_LCP_ECHO: begin
        action = head_results.drop ? ACT_DROP : ACT_PUNT;
        reason = RSN_LCP_ECHO;
      end
      CLASS_CONTROL: begin
        action = ACT_HOST;
        reason = RSN_CONTROL;
      end
      CLASS_DATA: begin
        if (hit) begin
          action = head_outcome == RSN_NONE ? ACT_FORWARD : ACT_DROP;
          reason = head_outcome;
        end else begin
          action = head_results.drop ? ACT_DROP : ACT_PUNT;
          reason = RSN_MISS;
        end
      end
      default: begin
        action = ACT_DROP;
        reason = RSN_NOT_PPPOE;
      end
    endcase
  end

  always_comb begin
    verdict          = '0;
    verdict[127:112] = head_fields.seq;
    verdict[111:108] = action;
    verdict[107:104] = reason;
    verdict[103]     = head_results.drop;
    verdict[102:99]  = head_fields.port;
    verdict[98:85]   = head_fields.len;
    verdict[84]      = hit;
    verdict[83:73]   = hit ? head_results.index : '0;
    verdict[72:71]   = head_fields.tags;
    verdict[70:55]   = head_fields.protocol;
    verdict[54:39]   = head_fields.session_id;
    verdict[38:27]   = head_fields.outer_vid;
    verdict[26:15]   = head_fields.inner_vid;
  end

  // VERDICT OUT
  // Bits 14 to 0 of every verdict are zero and take no register.
  logic output_clk;
  logic taken;

  pse_clock_gate u_gate_output (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    verdict_q <= verdict;
  end

  assign verdict_data = {verdict_q, 15'h0000};

  assign taken = verdict_valid & verdict_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
      verdict_room  <= 4'(VFIFO_DEPTH);
    end else begin
      verdict_valid <= load | (verdict_valid & ~verdict_ready);
      verdict_room  <= verdict_room - 4'(frame_issued) + 4'(taken);
    end
  end

endmodule
