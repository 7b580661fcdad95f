// Header intake, header buffer, ordered issue of frames and refresh slots, and credit return.
module pse_ingress
  import pse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // HEADER IN
  input  logic                        hdr_valid,
  input  logic [HDR_W-1:0]            hdr_data,
  input  logic [LEN_W-1:0]            hdr_len,
  input  logic [PORT_W-1:0]           hdr_port,
  output logic                        hdr_credit,

  // BLOCK STATE
  input  logic                        clear_busy,
  input  logic [TIME_W-1:0]           refill_time,
  input  logic [3:0]                  verdict_room,
  output logic                        frame_issued,       // a frame left the buffer last cycle

  // CONFIGURATION
  input  logic                        punt_room_ok,
  input  logic                        response_busy,
  output logic                        cfg_reserve,
  input  logic                        cfg_done,
  output logic [15:0]                 cfg_drops,

  // ENTRY RELEASE AND COPY PORT
  input  logic                        release_a_valid,
  input  logic [ENTRY_W-1:0]          release_a_entry,
  input  logic                        release_b_valid,
  input  logic [ENTRY_W-1:0]          release_b_entry,
  input  logic [ENTRY_W-1:0]          copy_entry,
  input  logic                        copy_low,           // bytes 32 to 63
  output logic [BEAT_W-1:0]           copy_data,

  // ISSUE
  output logic                        issue_frame,
  output logic                        issue_refresh,
  output logic                        issue_open,         // an item may issue this cycle
  output logic                        issue_cfg,
  output logic                        issue_cfg_accept,
  output logic [ENTRY_W-1:0]          issue_entry,
  output logic [SEQ_W-1:0]            issue_seq,
  output logic [TIME_W-1:0]           issue_time,
  output logic [INDEX_W-1:0]          issue_refresh_index,
  output logic [8*PARSE_BYTES-1:0]    issue_window,
  output logic [LEN_W-1:0]            issue_len,
  output logic [PORT_W-1:0]           issue_port
);

  localparam int WINDOW_W   = 8 * PARSE_BYTES;
  localparam int WINDOW_TOP = HDR_W - 1 - 8 * PARSE_FIRST_BYTE;
  localparam int TYPE_TOP   = HDR_W - 1 - 8 * 12;
  localparam int COUNT_W    = $clog2(HDR_DEPTH + 1);
  localparam int TIMER_W    = $clog2(REFRESH_GAP);

  // INPUT REGISTER
  logic                  input_clk;
  logic [HDR_W-1:0]      in_data;
  logic [LEN_W-1:0]      in_len;
  logic [PORT_W-1:0]     in_port;
  logic                  in_valid;
  logic                  in_cfg;
  logic                  accepting;          // first credit has been returned

  pse_clock_gate u_gate_input (
    .clk     (clk),
    .enable  (hdr_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= hdr_data;
    in_len  <= hdr_len;
    in_port <= hdr_port;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepting <= 1'b0;
      in_valid  <= 1'b0;
    end else begin
      accepting <= accepting | hdr_credit;
      in_valid  <= hdr_valid & accepting;
    end
  end

  assign in_cfg = in_port == PORT_W'(CFG_PORT) && in_data[TYPE_TOP -: 16] == ETH_CONFIG;

  // FREE ENTRIES
  logic [HDR_DEPTH-1:0]  free_mask;
  logic [HDR_DEPTH-1:0]  alloc_onehot;
  logic [HDR_DEPTH-1:0]  alloc_mask;
  logic [HDR_DEPTH-1:0]  release_mask;
  logic [ENTRY_W-1:0]    alloc_entry;

  assign alloc_onehot = free_mask & (~free_mask + HDR_DEPTH'(1));
  assign alloc_mask   = in_valid ? alloc_onehot : '0;

  always_comb begin
    alloc_entry = '0;
    for (int e = 0; e < HDR_DEPTH; e++) begin
      if (alloc_onehot[e]) begin
        alloc_entry = alloc_entry | ENTRY_W'(e);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < HDR_DEPTH; e++) begin
      release_mask[e] = (release_a_valid && release_a_entry == ENTRY_W'(e))
                      | (release_b_valid && release_b_entry == ENTRY_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_mask <= '1;
    end else begin
      free_mask <= (free_mask & ~alloc_mask) | release_mask;
    end
  end

  // HEADER BUFFER
  logic [HDR_DEPTH-1:0]  head_select;
  logic [HDR_DEPTH-1:0]  copy_select;
  logic [WINDOW_W-1:0]   window_term [HDR_DEPTH];
  logic [LEN_W-1:0]      len_term [HDR_DEPTH];
  logic [PORT_W-1:0]     port_term [HDR_DEPTH];
  logic [BEAT_W-1:0]     copy_term [HDR_DEPTH];

  for (genvar e = 0; e < HDR_DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [HDR_W-1:0]  data;
    logic [LEN_W-1:0]  len;
    logic [PORT_W-1:0] port;

    pse_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (alloc_mask[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      len  <= in_len;
      port <= in_port;
    end

    assign window_term[e] = data[WINDOW_TOP -: WINDOW_W] & {WINDOW_W{head_select[e]}};
    assign len_term[e]    = len & {LEN_W{head_select[e]}};
    assign port_term[e]   = port & {PORT_W{head_select[e]}};
    assign copy_term[e]   = (copy_low ? data[BEAT_W-1:0] : data[HDR_W-1:BEAT_W]) & {BEAT_W{copy_select[e]}};
  end

  always_comb begin
    issue_window = '0;
    issue_len    = '0;
    issue_port   = '0;
    copy_data    = '0;
    for (int e = 0; e < HDR_DEPTH; e++) begin
      issue_window = issue_window | window_term[e];
      issue_len    = issue_len | len_term[e];
      issue_port   = issue_port | port_term[e];
      copy_data    = copy_data | copy_term[e];
    end
  end

  always_comb begin
    for (int e = 0; e < HDR_DEPTH; e++) begin
      copy_select[e] = copy_entry == ENTRY_W'(e);
    end
  end

  // ARRIVAL ORDER
  // The queue shifts toward slot 0 on every issue, so the oldest entry number
  // always comes straight from a register.
  logic [ENTRY_W-1:0]    queue_entry [HDR_DEPTH];
  logic                  queue_cfg [HDR_DEPTH];
  logic [COUNT_W-1:0]    queue_count;
  logic [COUNT_W-1:0]    queue_fill;
  logic                  queue_pop;
  logic                  head_valid;

  logic [COUNT_W-1:0]    queue_next;

  assign queue_fill = queue_pop ? queue_count - 1'b1 : queue_count;
  assign queue_next = queue_fill + COUNT_W'(in_valid);
  assign head_valid = queue_count != '0;

  // Each slot keeps its own registers, so that synthesis and sign-off give
  // them the same names.
  for (genvar i = 0; i < HDR_DEPTH; i++) begin : g_queue
    logic [ENTRY_W-1:0] shift_entry;
    logic               shift_cfg;
    logic [ENTRY_W-1:0] entry_q;
    logic               cfg_q;

    assign queue_entry[i] = entry_q;
    assign queue_cfg[i]   = cfg_q;

    if (i < HDR_DEPTH - 1) begin : g_shift
      assign shift_entry = queue_entry[i + 1];
      assign shift_cfg   = queue_cfg[i + 1];
    end else begin : g_last
      assign shift_entry = queue_entry[i];
      assign shift_cfg   = queue_cfg[i];
    end

    always_ff @(posedge clk) begin
      if (in_valid && queue_fill == COUNT_W'(i)) begin
        entry_q <= alloc_entry;
        cfg_q   <= in_cfg;
      end else if (queue_pop) begin
        entry_q <= shift_entry;
        cfg_q   <= shift_cfg;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_next;
    end
  end

  always_comb begin
    for (int e = 0; e < HDR_DEPTH; e++) begin
      head_select[e] = queue_entry[0] == ENTRY_W'(e);
    end
  end

  // REFRESH SLOTS
  logic [TIMER_W-1:0]    refresh_timer;
  logic                  refresh_due;
  logic                  refresh_pending;
  logic [INDEX_W-1:0]    refresh_index;

  assign refresh_due = ~clear_busy & refresh_timer == TIMER_W'(REFRESH_GAP - 1);

  // ISSUE
  // An item may not follow one issued one or three cycles before, so that a
  // state read never meets the state write of the item ahead of it.
  logic [DRAIN_CYCLES:1] history;
  logic                  gap_ok;
  logic                  drained;
  logic                  hold;               // configuration running
  logic                  cfg_reserved;       // the head configuration frame holds its punt room
  logic                  slot_ok;
  logic                  refresh_go;
  logic                  frame_go;
  logic                  cfg_ready;
  logic                  cfg_room;
  logic                  cfg_drop;
  logic                  cfg_go;
  logic [SEQ_W-1:0]      seq;
  logic                  cfg_dropped;        // counted a cycle late, away from the issue decision
  logic                  open_next;

  assign gap_ok     = ~history[1] & ~history[3];
  assign drained    = history == '0;
  assign refresh_go = refresh_pending & gap_ok & ~hold;
  assign slot_ok    = gap_ok & ~hold & ~refresh_pending & head_valid & (verdict_room != '0);
  assign frame_go   = slot_ok & ~queue_cfg[0];

  // A configuration frame also waits while the previous response is still
  // uncopied, because the punt path keeps a single response register.
  assign cfg_ready   = slot_ok & queue_cfg[0] & ~response_busy;
  assign cfg_room    = cfg_reserved | punt_room_ok;
  assign cfg_reserve = cfg_ready & ~cfg_reserved & punt_room_ok;
  assign cfg_drop    = cfg_ready & ~cfg_room;
  assign cfg_go      = cfg_ready & cfg_room & drained;
  assign queue_pop   = frame_go | cfg_drop | cfg_go;

  // ISSUE WINDOW
  // The parser's clock gate takes its enable from a register, so that the
  // enable has a whole cycle. The register is set from the next values of the
  // issue registers and equals gap_ok & ~hold & (head_valid | refresh_pending),
  // which holds in every cycle with an issue and never in the cycle after one.
  assign open_next = ~(queue_pop | refresh_go) & ~history[2] & ~((hold & ~cfg_done) | cfg_go)
                   & (queue_next != '0 | (refresh_pending & ~refresh_go) | refresh_due);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_open <= 1'b0;
    end else begin
      issue_open <= open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history         <= '0;
      hold            <= 1'b0;
      cfg_reserved    <= 1'b0;
      seq             <= '0;
      frame_issued    <= 1'b0;
      refresh_timer   <= '0;
      refresh_pending <= 1'b0;
      refresh_index   <= '0;
      cfg_dropped     <= 1'b0;
      cfg_drops       <= '0;
    end else begin
      history         <= {history[DRAIN_CYCLES-1:1], queue_pop | refresh_go};
      hold            <= (hold & ~cfg_done) | cfg_go;
      cfg_reserved    <= (cfg_reserved | cfg_reserve) & ~cfg_go;
      frame_issued    <= queue_pop;
      refresh_pending <= (refresh_pending & ~refresh_go) | refresh_due;
      cfg_dropped     <= cfg_drop;
      if (queue_pop) begin
        seq <= seq + 1'b1;
      end
      if (~clear_busy) begin
        refresh_timer <= refresh_timer + 1'b1;
      end
      if (refresh_go) begin
        refresh_index <= refresh_index + 1'b1;
      end
      if (cfg_dropped) begin
        cfg_drops <= cfg_drops + 1'b1;
      end
    end
  end

  assign issue_frame         = queue_pop;
  assign issue_refresh       = refresh_go;
  assign issue_cfg           = cfg_drop | cfg_go;
  assign issue_cfg_accept    = cfg_go;
  assign issue_entry         = queue_entry[0];
  assign issue_seq           = seq;
  assign issue_time          = refill_time;
  assign issue_refresh_index = refresh_index;

  // CREDITS
  // Credits start once the table clear is over, and releases that meet are
  // returned in consecutive cycles.
  logic [COUNT_W-1:0]    credit_pending;
  logic [COUNT_W-1:0]    credit_sum;
  logic                  credit_out;

  assign credit_sum = credit_pending + COUNT_W'(release_a_valid) + COUNT_W'(release_b_valid);
  assign credit_out = credit_sum != '0 && ~clear_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pending <= COUNT_W'(HDR_DEPTH);
      hdr_credit     <= 1'b0;
    end else begin
      credit_pending <= credit_sum - COUNT_W'(credit_out);
      hdr_credit     <= credit_out;
    end
  end

endmodule
