// PPPoE session termination engine, one slice of 2,048 sessions.
module brownbul_pse
  import pse_pkg::*;
#(
  parameter int STASH_DEPTH = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 tref_clk,
  input  logic                 tref_rst_n,

  // HEADER IN
  input  logic                 hdr_valid,
  input  logic [HDR_W-1:0]     hdr_data,
  input  logic [LEN_W-1:0]     hdr_len,
  input  logic [PORT_W-1:0]    hdr_port,
  output logic                 hdr_credit,

  // VERDICT OUT
  output logic                 verdict_valid,
  output logic [VERDICT_W-1:0] verdict_data,
  input  logic                 verdict_ready,

  // PUNT OUT
  output logic                 punt_valid,
  output logic [BEAT_W-1:0]    punt_data,
  output logic                 punt_last,
  input  logic                 punt_ready,

  // TEST
  input  logic                 scan_en,
  input  logic [8:0]           scan_in,
  output logic [8:0]           scan_out
);

  // RESETS
  logic core_rst_n_sync;
  logic tref_rst_n_sync;
  logic rst;
  logic tref_rst;

  pse_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  pse_sync u_tref_reset_sync (
    .clk (tref_clk),
    .d   (tref_rst_n),
    .q   (tref_rst_n_sync)
  );

  assign rst      = ~core_rst_n_sync;
  assign tref_rst = ~tref_rst_n_sync;

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  // TIME BASE
  logic [TIME_W-1:0] refill_time;

  pse_timebase u_timebase (
    .tref_clk    (tref_clk),
    .tref_rst    (tref_rst),
    .clk         (core_clk),
    .rst         (rst),
    .refill_time (refill_time)
  );

  // INGRESS
  logic                     clear_busy;
  logic [3:0]               verdict_room;
  logic                     frame_issued;
  logic                     punt_room_ok;
  logic                     response_busy;
  logic                     cfg_reserve;
  logic                     cfg_done;
  logic [15:0]              cfg_drops;
  logic                     release_a_valid;
  logic [ENTRY_W-1:0]       release_a_entry;
  logic                     release_b_valid;
  logic [ENTRY_W-1:0]       release_b_entry;
  logic [ENTRY_W-1:0]       copy_entry;
  logic                     copy_low;
  logic [BEAT_W-1:0]        copy_data;
  logic                     issue_frame;
  logic                     issue_refresh;
  logic                     issue_open;
  logic                     issue_cfg;
  logic                     issue_cfg_accept;
  logic [ENTRY_W-1:0]       issue_entry;
  logic [SEQ_W-1:0]         issue_seq;
  logic [TIME_W-1:0]        issue_time;
  logic [INDEX_W-1:0]       issue_refresh_index;
  logic [8*PARSE_BYTES-1:0] issue_window;
  logic [LEN_W-1:0]         issue_len;
  logic [PORT_W-1:0]        issue_port;

  pse_ingress u_ingress (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .hdr_valid           (hdr_valid),
    .hdr_data            (hdr_data),
    .hdr_len             (hdr_len),
    .hdr_port            (hdr_port),
    .hdr_credit          (hdr_credit),
    .clear_busy          (clear_busy),
    .refill_time         (refill_time),
    .verdict_room        (verdict_room),
    .frame_issued        (frame_issued),
    .punt_room_ok        (punt_room_ok),
    .response_busy       (response_busy),
    .cfg_reserve         (cfg_reserve),
    .cfg_done            (cfg_done),
    .cfg_drops           (cfg_drops),
    .release_a_valid     (release_a_valid),
    .release_a_entry     (release_a_entry),
    .release_b_valid     (release_b_valid),
    .release_b_entry     (release_b_entry),
    .copy_entry          (copy_entry),
    .copy_low            (copy_low),
    .copy_data           (copy_data),
    .issue_frame         (issue_frame),
    .issue_refresh       (issue_refresh),
    .issue_open          (issue_open),
    .issue_cfg           (issue_cfg),
    .issue_cfg_accept    (issue_cfg_accept),
    .issue_entry         (issue_entry),
    .issue_seq           (issue_seq),
    .issue_time          (issue_time),
    .issue_refresh_index (issue_refresh_index),
    .issue_window        (issue_window),
    .issue_len           (issue_len),
    .issue_port          (issue_port)
  );

  // PARSER
  logic               item_frame;
  logic               item_refresh;
  frame_class_t       item_class;
  logic               item_cfg_accept;
  logic [ENTRY_W-1:0] item_entry;
  logic [SEQ_W-1:0]   item_seq;
  logic [TIME_W-1:0]  item_time;
  logic [INDEX_W-1:0] item_refresh_index;
  logic [LEN_W-1:0]   item_len;
  logic [LEN_W-1:0]   item_info_len;
  logic [PORT_W-1:0]  item_port;
  logic [1:0]         item_tags;
  logic [15:0]        item_protocol;
  logic [15:0]        item_session_id;
  logic [11:0]        item_outer_vid;
  logic [11:0]        item_inner_vid;
  logic               lk_valid;
  logic [KEY_W-1:0]   lk_key;
  logic               cfg_start;
  logic [7:0]         cfg_opcode;
  logic [7:0]         cfg_flags;
  logic [15:0]        cfg_tag;
  logic [INDEX_W-1:0] cfg_index;
  logic [LEN_W-1:0]   cfg_mru;
  logic [15:0]        cfg_rate;
  logic [11:0]        cfg_burst;
  logic [TIME_W-1:0]  cfg_time;

  pse_parser u_parser (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .issue_frame         (issue_frame),
    .issue_refresh       (issue_refresh),
    .issue_open          (issue_open),
    .issue_cfg           (issue_cfg),
    .issue_cfg_accept    (issue_cfg_accept),
    .issue_entry         (issue_entry),
    .issue_seq           (issue_seq),
    .issue_time          (issue_time),
    .issue_refresh_index (issue_refresh_index),
    .issue_window        (issue_window),
    .issue_len           (issue_len),
    .issue_port          (issue_port),
    .item_frame          (item_frame),
    .item_refresh        (item_refresh),
    .item_class          (item_class),
    .item_cfg_accept     (item_cfg_accept),
    .item_entry          (item_entry),
    .item_seq            (item_seq),
    .item_time           (item_time),
    .item_refresh_index  (item_refresh_index),
    .item_len            (item_len),
    .item_info_len       (item_info_len),
    .item_port           (item_port),
    .item_tags           (item_tags),
    .item_protocol       (item_protocol),
    .item_session_id     (item_session_id),
    .item_outer_vid      (item_outer_vid),
    .item_inner_vid      (item_inner_vid),
    .lk_valid            (lk_valid),
    .lk_key              (lk_key),
    .cfg_start           (cfg_start),
    .cfg_opcode          (cfg_opcode),
    .cfg_flags           (cfg_flags),
    .cfg_tag             (cfg_tag),
    .cfg_index           (cfg_index),
    .cfg_mru             (cfg_mru),
    .cfg_rate            (cfg_rate),
    .cfg_burst           (cfg_burst),
    .cfg_time            (cfg_time)
  );

  // LOOKUP
  logic                   lk_hit;
  logic [INDEX_W-1:0]     lk_index;
  logic                   table_lookup;
  logic [1:0]             table_read;
  logic [9:0]             table_address;
  logic [1:0]             table_write;
  logic                   table_slot;
  logic [SLOT_W-1:0]      table_entry;
  logic                   stash_insert;
  logic [STASH_DEPTH-1:0] stash_remove;
  logic [BUCKET_W-1:0]    bucket_way0;
  logic [BUCKET_W-1:0]    bucket_way1;
  logic [9:0]             bucket_address_way0;
  logic [9:0]             bucket_address_way1;
  logic [3:0]             slot_hit;
  logic [STASH_DEPTH-1:0] stash_hit;
  logic [4:0]             stash_used;

  pse_lookup #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_lookup (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .lk_valid            (lk_valid),
    .lk_key              (lk_key),
    .lk_hit              (lk_hit),
    .lk_index            (lk_index),
    .clear_busy          (clear_busy),
    .table_lookup        (table_lookup),
    .table_read          (table_read),
    .table_address       (table_address),
    .table_write         (table_write),
    .table_slot          (table_slot),
    .table_entry         (table_entry),
    .stash_insert        (stash_insert),
    .stash_remove        (stash_remove),
    .bucket_way0         (bucket_way0),
    .bucket_way1         (bucket_way1),
    .bucket_address_way0 (bucket_address_way0),
    .bucket_address_way1 (bucket_address_way1),
    .slot_hit            (slot_hit),
    .stash_hit           (stash_hit),
    .stash_used          (stash_used)
  );

  // CONFIGURATION
  logic                   cs_valid;
  logic [1:0]             cs_op;
  logic                   cs_clear;
  logic [INDEX_W-1:0]     cs_index;
  logic [LEN_W-1:0]       cs_mru;
  logic [15:0]            cs_rate;
  logic [11:0]            cs_burst;
  logic                   cs_police;
  logic                   cs_block;
  logic [TIME_W-1:0]      cs_time;
  logic                   sc_valid;
  logic [31:0]            sc_packets;
  logic [39:0]            sc_bytes;
  logic [31:0]            punt_drops;
  logic [7:0]             rsp_opcode;
  logic [7:0]             rsp_status;
  logic [15:0]            rsp_tag;
  logic [INDEX_W-1:0]     rsp_index;
  logic [1:0]             rsp_location;
  logic [3:0]             rsp_moves;
  logic [31:0]            rsp_packets;
  logic [39:0]            rsp_bytes;
  logic [31:0]            rsp_punt_drops;
  logic [15:0]            rsp_cfg_drops;
  logic [4:0]             rsp_stash_used;

  pse_config #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_config (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cfg_start           (cfg_start),
    .cfg_opcode          (cfg_opcode),
    .cfg_flags           (cfg_flags),
    .cfg_tag             (cfg_tag),
    .cfg_index           (cfg_index),
    .cfg_mru             (cfg_mru),
    .cfg_rate            (cfg_rate),
    .cfg_burst           (cfg_burst),
    .cfg_time            (cfg_time),
    .lk_key              (lk_key),
    .lk_hit              (lk_hit),
    .lk_index            (lk_index),
    .slot_hit            (slot_hit),
    .stash_hit           (stash_hit),
    .bucket_way0         (bucket_way0),
    .bucket_way1         (bucket_way1),
    .bucket_address_way0 (bucket_address_way0),
    .bucket_address_way1 (bucket_address_way1),
    .stash_used          (stash_used),
    .table_lookup        (table_lookup),
    .table_read          (table_read),
    .table_address       (table_address),
    .table_write         (table_write),
    .table_slot          (table_slot),
    .table_entry         (table_entry),
    .stash_insert        (stash_insert),
    .stash_remove        (stash_remove),
    .cs_valid            (cs_valid),
    .cs_op               (cs_op),
    .cs_clear            (cs_clear),
    .cs_index            (cs_index),
    .cs_mru              (cs_mru),
    .cs_rate             (cs_rate),
    .cs_burst            (cs_burst),
    .cs_police           (cs_police),
    .cs_block            (cs_block),
    .cs_time             (cs_time),
    .sc_valid            (sc_valid),
    .sc_packets          (sc_packets),
    .sc_bytes            (sc_bytes),
    .punt_drops          (punt_drops),
    .cfg_drops           (cfg_drops),
    .cfg_done            (cfg_done),
    .rsp_opcode          (rsp_opcode),
    .rsp_status          (rsp_status),
    .rsp_tag             (rsp_tag),
    .rsp_index           (rsp_index),
    .rsp_location        (rsp_location),
    .rsp_moves           (rsp_moves),
    .rsp_packets         (rsp_packets),
    .rsp_bytes           (rsp_bytes),
    .rsp_punt_drops      (rsp_punt_drops),
    .rsp_cfg_drops       (rsp_cfg_drops),
    .rsp_stash_used      (rsp_stash_used)
  );

  // SESSION UPDATE
  logic       item_data;
  logic [3:0] update_reason;

  assign item_data = item_frame & item_class == CLASS_DATA;

  pse_session u_session (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .item_data           (item_data),
    .item_refresh        (item_refresh),
    .item_refresh_index  (item_refresh_index),
    .item_time           (item_time),
    .item_len            (item_len),
    .item_info_len       (item_info_len),
    .lk_hit              (lk_hit),
    .lk_index            (lk_index),
    .cs_valid            (cs_valid),
    .cs_op               (cs_op),
    .cs_clear            (cs_clear),
    .cs_index            (cs_index),
    .cs_mru              (cs_mru),
    .cs_rate             (cs_rate),
    .cs_burst            (cs_burst),
    .cs_police           (cs_police),
    .cs_block            (cs_block),
    .cs_time             (cs_time),
    .sc_valid            (sc_valid),
    .sc_packets          (sc_packets),
    .sc_bytes            (sc_bytes),
    .update_reason       (update_reason)
  );

  // PUNT PATH
  logic punt_drop;

  pse_punt u_punt (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .item_frame          (item_frame),
    .item_class          (item_class),
    .item_cfg_accept     (item_cfg_accept),
    .item_entry          (item_entry),
    .item_seq            (item_seq),
    .item_port           (item_port),
    .item_len            (item_len),
    .item_tags           (item_tags),
    .item_protocol       (item_protocol),
    .lk_hit              (lk_hit),
    .lk_index            (lk_index),
    .cfg_reserve         (cfg_reserve),
    .punt_room_ok        (punt_room_ok),
    .response_busy       (response_busy),
    .cfg_done            (cfg_done),
    .rsp_opcode          (rsp_opcode),
    .rsp_status          (rsp_status),
    .rsp_tag             (rsp_tag),
    .rsp_index           (rsp_index),
    .rsp_location        (rsp_location),
    .rsp_moves           (rsp_moves),
    .rsp_packets         (rsp_packets),
    .rsp_bytes           (rsp_bytes),
    .rsp_punt_drops      (rsp_punt_drops),
    .rsp_cfg_drops       (rsp_cfg_drops),
    .rsp_stash_used      (rsp_stash_used),
    .punt_drop           (punt_drop),
    .release_a_valid     (release_a_valid),
    .release_a_entry     (release_a_entry),
    .release_b_valid     (release_b_valid),
    .release_b_entry     (release_b_entry),
    .copy_entry          (copy_entry),
    .copy_low            (copy_low),
    .copy_data           (copy_data),
    .punt_valid          (punt_valid),
    .punt_data           (punt_data),
    .punt_last           (punt_last),
    .punt_ready          (punt_ready),
    .punt_drops          (punt_drops)
  );

  // VERDICT
  pse_verdict u_verdict (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .item_frame          (item_frame),
    .item_class          (item_class),
    .item_cfg_accept     (item_cfg_accept),
    .item_seq            (item_seq),
    .item_port           (item_port),
    .item_len            (item_len),
    .item_tags           (item_tags),
    .item_protocol       (item_protocol),
    .item_session_id     (item_session_id),
    .item_outer_vid      (item_outer_vid),
    .item_inner_vid      (item_inner_vid),
    .lk_hit              (lk_hit),
    .lk_index            (lk_index),
    .punt_drop           (punt_drop),
    .update_reason       (update_reason),
    .frame_issued        (frame_issued),
    .verdict_room        (verdict_room),
    .verdict_valid       (verdict_valid),
    .verdict_data        (verdict_data),
    .verdict_ready       (verdict_ready)
  );

endmodule
