// Punt admission, message writer, two-macro punt queue and punt out.
module pse_punt
  import pse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // ITEM IN LOOKUP CYCLE
  input  logic                   item_frame,
  input  frame_class_t           item_class,
  input  logic                   item_cfg_accept,
  input  logic [ENTRY_W-1:0]     item_entry,
  input  logic [SEQ_W-1:0]       item_seq,
  input  logic [PORT_W-1:0]      item_port,
  input  logic [LEN_W-1:0]       item_len,
  input  logic [1:0]             item_tags,
  input  logic [15:0]            item_protocol,

  // LOOKUP RESULT
  input  logic                   lk_hit,
  input  logic [INDEX_W-1:0]     lk_index,

  // CONFIGURATION
  input  logic                   cfg_reserve,
  output logic                   punt_room_ok,
  output logic                   response_busy,
  input  logic                   cfg_done,
  input  logic [7:0]             rsp_opcode,
  input  logic [7:0]             rsp_status,
  input  logic [15:0]            rsp_tag,
  input  logic [INDEX_W-1:0]     rsp_index,
  input  logic [1:0]             rsp_location,
  input  logic [3:0]             rsp_moves,
  input  logic [PACKETS_W-1:0]   rsp_packets,
  input  logic [BYTES_W-1:0]     rsp_bytes,
  input  logic [31:0]            rsp_punt_drops,
  input  logic [15:0]            rsp_cfg_drops,
  input  logic [4:0]             rsp_stash_used,

  // VERDICT
  output logic                   punt_drop,         // cycle after admission

  // HEADER BUFFER
  output logic                   release_a_valid,
  output logic [ENTRY_W-1:0]     release_a_entry,
  output logic                   release_b_valid,
  output logic [ENTRY_W-1:0]     release_b_entry,
  output logic [ENTRY_W-1:0]     copy_entry,
  output logic                   copy_low,
  input  logic [BEAT_W-1:0]      copy_data,

  // PUNT OUT
  output logic                   punt_valid,
  output logic [BEAT_W-1:0]      punt_data,
  output logic                   punt_last,
  input  logic                   punt_ready,

  output logic [31:0]            punt_drops
);

  localparam int HOLDS   = (LOOKUP_STAGES + 1) / 2;
  localparam int PLACE_W = $clog2(PUNT_LIST + 1);
  localparam int ROOM_W  = $clog2(PUNT_MSGS + 1);
  localparam int LIST_W  = $clog2(PUNT_LIST);
  localparam int PTR_W   = $clog2(PUNT_BEATS) + 1;

  typedef struct packed {
    frame_class_t       frame_class;
    logic               cfg_accept;
    logic [ENTRY_W-1:0] entry;
    logic [SEQ_W-1:0]   seq;
    logic [PORT_W-1:0]  port;
    logic [LEN_W-1:0]   len;
    logic [1:0]         tags;
    logic [15:0]        protocol;
  } item_t;

  typedef struct packed {
    logic               response;
    logic [ENTRY_W-1:0] entry;
    logic [SEQ_W-1:0]   seq;
    logic [3:0]         reason;
    logic [PORT_W-1:0]  port;
    logic [LEN_W-1:0]   len;
    logic               hit;
    logic [INDEX_W-1:0] index;
    logic [1:0]         tags;
    logic [15:0]        protocol;
  } message_t;

  // LOOKUP WAIT
  // Items are issued at least two cycles apart, so each hold register keeps an
  // item for two cycles.
  logic [LOOKUP_STAGES:0] frame_valid;
  item_t                  held [HOLDS + 1];

  assign frame_valid[0] = item_frame;
  assign held[0]        = {item_class, item_cfg_accept, item_entry, item_seq, item_port, item_len, item_tags, item_protocol};

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid[LOOKUP_STAGES:1] <= '0;
    end else begin
      frame_valid[LOOKUP_STAGES:1] <= frame_valid[LOOKUP_STAGES-1:0];
    end
  end

  for (genvar j = 1; j <= HOLDS; j++) begin : g_hold
    logic hold_clk;

    pse_clock_gate u_gate_hold (
      .clk     (clk),
      .enable  (frame_valid[2 * (j - 1)]),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    item_t hold_q;

    always_ff @(posedge hold_clk) begin
      hold_q <= held[j - 1];
    end

    assign held[j] = hold_q;
  end

  // ADMISSION
  // A configuration reservation in the same cycle counts ahead of a frame.
  item_t                 frame;
  logic                  frame_now;
  logic                  candidate;
  logic                  response_frame;
  logic                  admit;
  logic                  drop;
  logic [3:0]            punt_reason;
  logic [PLACE_W-1:0]    list_count;
  logic                  reserved;           // place and room held for a configuration frame
  logic [PLACE_W-1:0]    places_used;
  logic [ROOM_W-1:0]     room_used;
  logic                  place_free;
  logic                  queue_free;

  assign frame     = held[HOLDS];
  assign frame_now = frame_valid[LOOKUP_STAGES];

  always_comb begin
    candidate   = 1'b0;
    punt_reason = RSN_MISS;
    case (frame.frame_class)
      CLASS_DISCOVERY: begin
        candidate   = 1'b1;
        punt_reason = RSN_DISCOVERY;
      end
      CLASS_LCP_ECHO: begin
        candidate   = 1'b1;
        punt_reason = RSN_LCP_ECHO;
      end
      CLASS_CONTROL: begin
        candidate   = 1'b1;
        punt_reason = RSN_CONTROL;
      end
      CLASS_DATA: begin
        candidate   = ~lk_hit;
        punt_reason = RSN_MISS;
      end
      default: begin
        candidate   = 1'b0;
        punt_reason = RSN_MISS;
      end
    endcase
  end

  assign places_used    = list_count + PLACE_W'(reserved) + PLACE_W'(cfg_reserve);
  assign place_free     = places_used < PLACE_W'(PUNT_LIST);
  assign queue_free     = room_used + ROOM_W'(cfg_reserve) < ROOM_W'(PUNT_MSGS);
  assign admit          = frame_now & candidate & place_free & queue_free;
  assign drop           = frame_now & candidate & ~admit;
  assign response_frame = frame_now & frame.frame_class == CLASS_CONFIG & frame.cfg_accept;
  assign punt_room_ok   = list_count + PLACE_W'(reserved) < PLACE_W'(PUNT_LIST) & room_used < ROOM_W'(PUNT_MSGS);

  assign release_a_valid = frame_now & ~admit & ~response_frame;
  assign release_a_entry = frame.entry;

  // The drop counter counts from the registered drop, so that the admission
  // decision does not steer a 32-bit carry chain. Only a configuration
  // operation reads it, and that runs after the pipeline has drained.
  always_ff @(posedge clk) begin
    if (rst) begin
      punt_drop  <= 1'b0;
      punt_drops <= '0;
    end else begin
      punt_drop <= drop;
      if (punt_drop) begin
        punt_drops <= punt_drops + 1'b1;
      end
    end
  end

  // RESPONSE REGISTER
  // An operation can end before its frame reaches admission, so the frame's
  // own fields are taken in the lookup cycle, when its request starts.
  logic                  header_clk;
  logic                  request_now;
  logic                  answer_clk;
  logic [ENTRY_W-1:0]    response_entry;
  logic [SEQ_W-1:0]      response_seq;
  logic [PORT_W-1:0]     response_port;
  logic [LEN_W-1:0]      response_len;
  logic [7:0]            answer_opcode;
  logic [7:0]            answer_status;
  logic [15:0]           answer_tag;
  logic [INDEX_W-1:0]    answer_index;
  logic [1:0]            answer_location;
  logic [3:0]            answer_moves;
  logic [PACKETS_W-1:0]  answer_packets;
  logic [BYTES_W-1:0]    answer_bytes;
  logic [31:0]           answer_punt_drops;
  logic [15:0]           answer_cfg_drops;
  logic [4:0]            answer_stash_used;

  assign request_now = item_frame & item_class == CLASS_CONFIG & item_cfg_accept;

  pse_clock_gate u_gate_header (
    .clk     (clk),
    .enable  (request_now),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    response_entry <= item_entry;
    response_seq   <= item_seq;
    response_port  <= item_port;
    response_len   <= item_len;
  end

  pse_clock_gate u_gate_answer (
    .clk     (clk),
    .enable  (cfg_done),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_opcode     <= rsp_opcode;
    answer_status     <= rsp_status;
    answer_tag        <= rsp_tag;
    answer_index      <= rsp_index;
    answer_location   <= rsp_location;
    answer_moves      <= rsp_moves;
    answer_packets    <= rsp_packets;
    answer_bytes      <= rsp_bytes;
    answer_punt_drops <= rsp_punt_drops;
    answer_cfg_drops  <= rsp_cfg_drops;
    answer_stash_used <= rsp_stash_used;
  end

  // ADMISSION LIST
  // Frames are never in admission while a configuration runs, so a response
  // and an admitted frame never enter the list together.
  message_t              list [PUNT_LIST];
  logic [LIST_W-1:0]     list_head;
  logic [LIST_W-1:0]     list_tail;
  logic                  list_push;
  logic                  list_pop;
  message_t              arrival;
  message_t              message;

  assign list_push = admit | cfg_done;

  always_comb begin
    arrival          = '0;
    arrival.response = cfg_done;
    arrival.entry    = cfg_done ? response_entry : frame.entry;
    arrival.seq      = frame.seq;
    arrival.reason   = punt_reason;
    arrival.port     = frame.port;
    arrival.len      = frame.len;
    arrival.hit      = lk_hit;
    arrival.index    = lk_index;
    arrival.tags     = frame.tags;
    arrival.protocol = frame.protocol;
  end

  for (genvar p = 0; p < PUNT_LIST; p++) begin : g_list
    logic list_clk;
    logic list_load;

    assign list_load = list_push & list_tail == LIST_W'(p);

    pse_clock_gate u_gate_list (
      .clk     (clk),
      .enable  (list_load),
      .scan_en (scan_en),
      .gclk    (list_clk)
    );

    message_t list_q;

    always_ff @(posedge list_clk) begin
      list_q <= arrival;
    end

    assign list[p] = list_q;
  end

  assign message = list[list_head];

  // BEAT WRITER
  logic [1:0]            write_beat;
  logic                  writing;
  logic [PTR_W-1:0]      write_ptr;
  logic [BEAT_W-1:0]     metadata;
  logic [BEAT_W-1:0]     write_data;

  assign writing  = list_count != '0;
  assign list_pop = writing & write_beat == 2'd2;

  assign copy_entry      = message.entry;
  assign copy_low        = write_beat == 2'd1;
  assign release_b_valid = writing & write_beat == 2'd1;
  assign release_b_entry = message.entry;

  always_comb begin
    metadata = '0;
    if (message.response) begin
      metadata[255:252] = KIND_RESPONSE;
      metadata[251:236] = response_seq;
      metadata[235:232] = RSN_CONFIG_OK;
      metadata[231:228] = response_port;
      metadata[227:214] = response_len;
      metadata[183:176] = answer_opcode;
      metadata[175:168] = answer_status;
      metadata[167:152] = answer_tag;
      metadata[151:141] = answer_index;
      metadata[140:139] = answer_location;
      metadata[138:135] = answer_moves;
      metadata[130:99]  = answer_packets;
      metadata[98:59]   = answer_bytes;
      metadata[58:27]   = answer_punt_drops;
      metadata[26:11]   = answer_cfg_drops;
      metadata[10:6]    = answer_stash_used;
    end else begin
      metadata[255:252] = KIND_FRAME;
      metadata[251:236] = message.seq;
      metadata[235:232] = message.reason;
      metadata[231:228] = message.port;
      metadata[227:214] = message.len;
      metadata[213]     = message.hit;
      metadata[212:202] = message.hit ? message.index : '0;
      metadata[201:200] = message.tags;
      metadata[199:184] = message.protocol;
    end
  end

  assign write_data = write_beat == 2'd2 ? metadata : copy_data;

  // WRITE STAGE
  // Each beat is registered before it reaches the macros, so the copy and
  // metadata selects end on flops and the macros see short paths on all 256
  // write bits. A beat is readable from the cycle after its macro write.
  logic                  store_clk;
  logic                  store_valid;
  logic [PTR_W-1:0]      written_ptr;        // beats below it are in the macros
  logic [BEAT_W-1:0]     store_data;

  pse_clock_gate u_gate_store (
    .clk     (clk),
    .enable  (writing),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= write_data;
  end

  // LIST AND ROOM COUNTS
  logic                  room_free;
  logic [ROOM_W-1:0]     room_taken;

  assign room_taken = room_used + ROOM_W'(admit) + ROOM_W'(cfg_reserve);

  always_ff @(posedge clk) begin
    if (rst) begin
      list_count    <= '0;
      list_head     <= '0;
      list_tail     <= '0;
      reserved      <= 1'b0;
      response_busy <= 1'b0;
      room_used     <= '0;
      write_beat    <= '0;
      write_ptr     <= '0;
      store_valid   <= 1'b0;
      written_ptr   <= '0;
    end else begin
      list_count    <= list_count + PLACE_W'(list_push) - PLACE_W'(list_pop);
      reserved      <= (reserved | cfg_reserve) & ~cfg_done;
      response_busy <= (response_busy | cfg_done) & ~(list_pop & message.response);
      room_used     <= room_free ? room_taken - 1'b1 : room_taken;
      if (list_push) begin
        list_tail <= list_tail + 1'b1;
      end
      if (list_pop) begin
        list_head <= list_head + 1'b1;
      end
      if (writing) begin
        write_beat <= write_beat == 2'd2 ? 2'd0 : write_beat + 1'b1;
        write_ptr  <= write_ptr + 1'b1;
      end
      store_valid   <= writing;
      written_ptr   <= write_ptr;
    end
  end

  // PUNT QUEUE
  // Consecutive beats lie in different macros, so each cycle reads the beat that
  // the output register takes next from one macro and the beat after it from
  // the other. The needed beat is then on a macro output whether punt_data
  // moved or not, and the reads are decided from registers only. A write takes
  // its macro whenever a read wants the same one.
  logic [PTR_W-1:0]      read_ptr;           // next beat for the output register
  logic [PTR_W-1:0]      read_next;
  logic [1:0]            read_pending;       // each macro was read last cycle
  logic                  read_valid;         // the beat of read_ptr is on its macro output
  logic                  head_written;
  logic                  next_written;
  logic [1:0]            read_here;
  logic [BEAT_W-1:0]     queue_data [2];
  logic [1:0]            read_beat;

  assign read_next    = read_ptr + 1'b1;
  assign read_valid   = read_pending[read_ptr[0]];
  assign head_written = read_ptr != written_ptr;
  assign next_written = head_written & read_next != written_ptr;

  for (genvar m = 0; m < 2; m++) begin : g_queue
    logic             write_here;
    logic             head_here;
    logic             wanted;
    logic [PTR_W-1:0] beat;

    // The head is not read again when it is taken for certain, and the next
    // beat only when the head can be taken.
    assign head_here    = read_ptr[0] == 1'(m);
    assign beat         = head_here ? read_ptr : read_next;
    assign wanted       = head_here ? head_written & ~(read_valid & ~punt_valid) : next_written & read_valid;
    assign write_here   = store_valid & written_ptr[0] == 1'(m);
    assign read_here[m] = wanted & ~write_here;

    pse_punt_ram u_punt (
      .clk   (clk),
      .ce    (write_here | read_here[m]),
      .we    (write_here),
      .addr  (write_here ? written_ptr[PTR_W-2:1] : beat[PTR_W-2:1]),
      .wdata (store_data),
      .rdata (queue_data[m])
    );
  end

  // OUTPUT REGISTER
  logic output_clk;
  logic output_free;
  logic capture;

  assign output_free = ~punt_valid | punt_ready;
  assign capture     = read_valid & output_free;
  assign room_free   = punt_valid & punt_ready & punt_last;

  pse_clock_gate u_gate_output (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_free) begin
      punt_data <= queue_data[read_ptr[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr     <= '0;
      read_pending <= '0;
      read_beat    <= '0;
      punt_valid   <= 1'b0;
      punt_last    <= 1'b0;
    end else begin
      read_pending <= read_here;
      punt_valid   <= capture | (punt_valid & ~punt_ready);
      if (capture) begin
        read_ptr  <= read_next;
        read_beat <= read_beat == 2'd2 ? 2'd0 : read_beat + 1'b1;
        punt_last <= read_beat == 2'd2;
      end
    end
  end

endmodule
