// Interchip memory-window bridge: the units of the outbound, link and inbound
// groups, the two reset synchronizers and the streams between them
module icb
  import icb_pkg::*;
#(
  // Set once from the first synthesis: 4 windows give the netlist nearest
  // the planned cell count
  parameter int WINDOWS = 4
) (
  // Clocks, resets and scan
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  // Scan inputs reach the chains only once the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]     scan_out,

  // AXI4 slave
  input  logic [7:0]     s_axi_awid,
  input  logic [47:0]    s_axi_awaddr,
  input  logic [7:0]     s_axi_awlen,
  input  logic [2:0]     s_axi_awsize,
  input  logic [1:0]     s_axi_awburst,
  input  logic [3:0]     s_axi_awcache,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [127:0]   s_axi_wdata,
  input  logic [15:0]    s_axi_wstrb,
  input  logic           s_axi_wlast,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  output logic [7:0]     s_axi_bid,
  output logic [1:0]     s_axi_bresp,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  input  logic [7:0]     s_axi_arid,
  input  logic [47:0]    s_axi_araddr,
  input  logic [7:0]     s_axi_arlen,
  input  logic [2:0]     s_axi_arsize,
  input  logic [1:0]     s_axi_arburst,
  input  logic [3:0]     s_axi_arcache,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  output logic [7:0]     s_axi_rid,
  output logic [127:0]   s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  output logic           s_axi_rlast,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,

  // AXI4 master
  output logic [7:0]     m_axi_awid,
  output logic [47:0]    m_axi_awaddr,
  output logic [7:0]     m_axi_awlen,
  output logic [2:0]     m_axi_awsize,
  output logic [1:0]     m_axi_awburst,
  output logic [3:0]     m_axi_awcache,
  output logic           m_axi_awvalid,
  input  logic           m_axi_awready,
  output logic [127:0]   m_axi_wdata,
  output logic [15:0]    m_axi_wstrb,
  output logic           m_axi_wlast,
  output logic           m_axi_wvalid,
  input  logic           m_axi_wready,
  input  logic [7:0]     m_axi_bid,
  input  logic [1:0]     m_axi_bresp,
  input  logic           m_axi_bvalid,
  output logic           m_axi_bready,
  output logic [7:0]     m_axi_arid,
  output logic [47:0]    m_axi_araddr,
  output logic [7:0]     m_axi_arlen,
  output logic [2:0]     m_axi_arsize,
  output logic [1:0]     m_axi_arburst,
  output logic [3:0]     m_axi_arcache,
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  input  logic [7:0]     m_axi_rid,
  input  logic [127:0]   m_axi_rdata,
  input  logic [1:0]     m_axi_rresp,
  input  logic           m_axi_rlast,
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready,

  // Events
  input  logic           evt_tx_valid,
  output logic           evt_tx_ready,
  input  logic [5:0]     evt_tx_vector,
  input  logic [2:0]     evt_tx_level,
  output logic [7:1]     evt_irq,
  output logic           evt_rx_valid,
  input  logic           evt_rx_ready,
  output logic [5:0]     evt_rx_vector,
  output logic [2:0]     evt_rx_level,

  // Link lanes
  output logic [127:0]   lnk_tx_data,
  output logic [3:0]     lnk_tx_valid,
  input  logic [127:0]   lnk_rx_data,
  input  logic [3:0]     lnk_rx_valid,

  // Pass-through and ring
  input  logic [287:0]   pt_in,
  output logic [287:0]   pt_out,
  input  logic [31:0]    ring_in_data,
  input  logic           ring_in_valid,
  output logic [31:0]    ring_out_data,
  output logic           ring_out_valid
);

  // Resets, each released by its own synchronizer
  logic core_rst_sync;
  logic ring_rst_sync;

  icb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync)
  );

  icb_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync)
  );

  // The flow stitches the scan chains, so the RTL leaves them open
  assign scan_out = '0;

  // Configuration and status
  window_cfg_t [WINDOWS-1:0]         window_cfg;
  window_cfg_t [INBOUND_WINDOWS-1:0] inbound_cfg;
  link_cfg_t                         link_cfg;
  logic                              link_up;
  logic                              link_training;
  logic                              stat_trainings;
  logic                              stat_crc_errors;
  logic [SEQ_W-1:0]                  stat_lost_packets;
  logic                              stat_rx_dropped;
  logic                              stat_tags_dropped;
  logic                              stat_read_timeout;
  logic                              stat_replays;
  logic                              stat_inbound_miss;
  logic                              stat_event_drop;
  logic                              peer_reset;
  logic                              peer_abort;

  // Register access
  logic        access_valid;
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  //--------------------------------------------------------------------------
  // Outbound group
  //--------------------------------------------------------------------------

  // Read tags and the AXI slave
  logic                       grant_valid;
  logic [TAG_W-1:0]           grant_tag;
  logic [GEN_W-1:0]           grant_gen;
  logic                       take;
  logic                       take_flush;
  logic [1:0]                 take_status;
  logic [ID_W-1:0]            take_id;
  logic [5:0]                 take_offset;
  logic [2:0]                 take_size;
  logic [5:0]                 take_beats;
  logic                       take_last;
  logic [1:0]                 take_swap;
  logic                       flush_done_valid;
  logic [TAG_W-1:0]           flush_done_tag;
  logic [1:0]                 flush_done_status;
  logic                       flush_abort;

  // AXI slave to combiner
  logic                       wr_valid;
  logic                       wr_ready;
  logic [LINE_ADDR_W-1:0]     wr_line_addr;
  logic [1:0]                 wr_word;
  logic [DATA_W-1:0]          wr_data;
  logic [STRB_W-1:0]          wr_strb;
  logic                       wr_line_first;
  logic                       wr_line_last;
  logic                       wr_burst_last;
  logic                       wr_modifiable;
  logic                       wr_bufferable;
  logic [TAG_W-1:0]           wr_flush_tag;
  logic [GEN_W-1:0]           wr_flush_gen;
  logic                       wr_flush_stale;
  logic                       rd_valid;
  logic                       rd_ready;
  logic [LINE_ADDR_W-1:0]     rd_line_addr;
  logic [TAG_W-1:0]           rd_tag;
  logic [GEN_W-1:0]           rd_gen;

  // Reorder buffer to the AXI slave
  logic                       r_valid;
  logic                       r_ready;
  logic [ID_W-1:0]            r_id;
  logic [DATA_W-1:0]          r_data;
  logic [1:0]                 r_resp;
  logic                       r_last;

  // Read tags and the reorder buffer
  logic                       alloc_valid;
  logic [TAG_W-1:0]           alloc_tag;
  logic [TAGS-1:0][1:0]       tag_status;
  logic [16:0]                time_now;
  logic                       ctx_rd_en;
  logic [TAG_W-1:0]           ctx_rd_tag;
  logic                       ctx_pending_valid;
  logic [TAG_W-1:0]           ctx_pending_tag;
  logic [ID_W-1:0]            ctx_id;
  logic [5:0]                 ctx_offset;
  logic [2:0]                 ctx_size;
  logic [5:0]                 ctx_beats;
  logic                       ctx_last;
  logic [1:0]                 ctx_swap;
  logic [16:0]                ctx_deadline;
  logic                       free_valid;
  logic [TAG_W-1:0]           free_tag;
  logic                       timeout_valid;
  logic [TAG_W-1:0]           timeout_tag;
  logic [TAGS-1:0][GEN_W-1:0] tag_gen;
  logic [TAGS-1:0]            tag_busy;

  // Outbound events
  logic                       evt_out_valid;
  logic                       evt_out_ready;
  logic [VECTOR_W-1:0]        evt_out_vector;
  logic [LEVEL_W-1:0]         evt_out_level;

  // Combiner to transmitter
  logic                       req_valid;
  logic                       req_ready;
  request_t                   req;
  logic                       comb_rd_en;
  logic [6:0]                 comb_rd_addr;
  logic [FLIT_W-1:0]          comb_rd_data;
  logic                       comb_mask_rd_en;
  logic [COMB_LINE_W-1:0]     comb_mask_rd_line;
  logic [63:0]                comb_mask_rd_data;
  logic                       comb_release_valid;
  logic [COMB_LINE_W-1:0]     comb_release_line;

  icb_axi_slave #(
    .WINDOWS (WINDOWS)
  ) u_axi_slave (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .scan_en           (scan_en),
    .window_cfg        (window_cfg),
    .s_axi_awid        (s_axi_awid),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awlen       (s_axi_awlen),
    .s_axi_awsize      (s_axi_awsize),
    .s_axi_awburst     (s_axi_awburst),
    .s_axi_awcache     (s_axi_awcache),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wlast       (s_axi_wlast),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bid         (s_axi_bid),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_arid        (s_axi_arid),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arlen       (s_axi_arlen),
    .s_axi_arsize      (s_axi_arsize),
    .s_axi_arburst     (s_axi_arburst),
    .s_axi_arcache     (s_axi_arcache),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rid         (s_axi_rid),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rlast       (s_axi_rlast),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .grant_valid       (grant_valid),
    .grant_tag         (grant_tag),
    .grant_gen         (grant_gen),
    .take              (take),
    .take_flush        (take_flush),
    .take_status       (take_status),
    .take_id           (take_id),
    .take_offset       (take_offset),
    .take_size         (take_size),
    .take_beats        (take_beats),
    .take_last         (take_last),
    .take_swap         (take_swap),
    .flush_done_valid  (flush_done_valid),
    .flush_done_tag    (flush_done_tag),
    .flush_done_status (flush_done_status),
    .flush_abort       (flush_abort),
    .peer_abort        (peer_abort),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_line_addr      (wr_line_addr),
    .wr_word           (wr_word),
    .wr_data           (wr_data),
    .wr_strb           (wr_strb),
    .wr_line_first     (wr_line_first),
    .wr_line_last      (wr_line_last),
    .wr_burst_last     (wr_burst_last),
    .wr_modifiable     (wr_modifiable),
    .wr_bufferable     (wr_bufferable),
    .wr_flush_tag      (wr_flush_tag),
    .wr_flush_gen      (wr_flush_gen),
    .wr_flush_stale    (wr_flush_stale),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_line_addr      (rd_line_addr),
    .rd_tag            (rd_tag),
    .rd_gen            (rd_gen),
    .r_valid           (r_valid),
    .r_ready           (r_ready),
    .r_id              (r_id),
    .r_data            (r_data),
    .r_resp            (r_resp),
    .r_last            (r_last)
  );

  icb_write_combiner u_write_combiner (
    .clk                (core_clk),
    .rst_n              (core_rst_sync),
    .scan_en            (scan_en),
    .link_cfg           (link_cfg),
    .peer_abort         (peer_abort),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_line_addr       (wr_line_addr),
    .wr_word            (wr_word),
    .wr_data            (wr_data),
    .wr_strb            (wr_strb),
    .wr_line_first      (wr_line_first),
    .wr_line_last       (wr_line_last),
    .wr_burst_last      (wr_burst_last),
    .wr_modifiable      (wr_modifiable),
    .wr_bufferable      (wr_bufferable),
    .wr_flush_tag       (wr_flush_tag),
    .wr_flush_gen       (wr_flush_gen),
    .wr_flush_stale     (wr_flush_stale),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_line_addr       (rd_line_addr),
    .rd_tag             (rd_tag),
    .rd_gen             (rd_gen),
    .evt_out_valid      (evt_out_valid),
    .evt_out_ready      (evt_out_ready),
    .evt_out_vector     (evt_out_vector),
    .evt_out_level      (evt_out_level),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req                (req),
    .comb_rd_en         (comb_rd_en),
    .comb_rd_addr       (comb_rd_addr),
    .comb_rd_data       (comb_rd_data),
    .comb_mask_rd_en    (comb_mask_rd_en),
    .comb_mask_rd_line  (comb_mask_rd_line),
    .comb_mask_rd_data  (comb_mask_rd_data),
    .comb_release_valid (comb_release_valid),
    .comb_release_line  (comb_release_line)
  );

  logic             cpl_done_valid;
  completion_done_t cpl_done;

  icb_read_tags u_read_tags (
    .clk                     (core_clk),
    .rst_n                   (core_rst_sync),
    .scan_en                 (scan_en),
    .link_cfg                (link_cfg),
    .peer_abort              (peer_abort),
    .grant_valid             (grant_valid),
    .grant_tag               (grant_tag),
    .grant_gen               (grant_gen),
    .take                    (take),
    .take_flush              (take_flush),
    .take_status             (take_status),
    .take_id                 (take_id),
    .take_offset             (take_offset),
    .take_size               (take_size),
    .take_beats              (take_beats),
    .take_last               (take_last),
    .take_swap               (take_swap),
    .flush_done_valid        (flush_done_valid),
    .flush_done_tag          (flush_done_tag),
    .flush_done_status       (flush_done_status),
    .flush_abort             (flush_abort),
    .cpl_done_valid          (cpl_done_valid),
    .cpl_done                (cpl_done),
    .tag_gen                 (tag_gen),
    .tag_busy                (tag_busy),
    .alloc_valid             (alloc_valid),
    .alloc_tag               (alloc_tag),
    .tag_status              (tag_status),
    .time_now                (time_now),
    .ctx_rd_en               (ctx_rd_en),
    .ctx_rd_tag              (ctx_rd_tag),
    .ctx_pending_valid       (ctx_pending_valid),
    .ctx_pending_tag         (ctx_pending_tag),
    .ctx_id                  (ctx_id),
    .ctx_offset              (ctx_offset),
    .ctx_size                (ctx_size),
    .ctx_beats               (ctx_beats),
    .ctx_last                (ctx_last),
    .ctx_swap                (ctx_swap),
    .ctx_deadline            (ctx_deadline),
    .free_valid              (free_valid),
    .free_tag                (free_tag),
    .timeout_valid           (timeout_valid),
    .timeout_tag             (timeout_tag),
    .stat_read_timeout       (stat_read_timeout),
    .stat_dropped_completion (stat_tags_dropped)
  );

  logic                       cpl_wr_en;
  logic [7:0]                 cpl_wr_addr;
  logic [FLIT_W-1:0]          cpl_wr_data;

  icb_reorder u_reorder (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .tag_busy          (tag_busy),
    .tag_status        (tag_status),
    .time_now          (time_now),
    .ctx_rd_en         (ctx_rd_en),
    .ctx_rd_tag        (ctx_rd_tag),
    .ctx_pending_valid (ctx_pending_valid),
    .ctx_pending_tag   (ctx_pending_tag),
    .ctx_id            (ctx_id),
    .ctx_offset        (ctx_offset),
    .ctx_size          (ctx_size),
    .ctx_beats         (ctx_beats),
    .ctx_last          (ctx_last),
    .ctx_swap          (ctx_swap),
    .ctx_deadline      (ctx_deadline),
    .free_valid        (free_valid),
    .free_tag          (free_tag),
    .timeout_valid     (timeout_valid),
    .timeout_tag       (timeout_tag),
    .cpl_wr_en         (cpl_wr_en),
    .cpl_wr_addr       (cpl_wr_addr),
    .cpl_wr_data       (cpl_wr_data),
    .r_valid           (r_valid),
    .r_ready           (r_ready),
    .r_id              (r_id),
    .r_data            (r_data),
    .r_resp            (r_resp),
    .r_last            (r_last)
  );

  //--------------------------------------------------------------------------
  // Link group
  //--------------------------------------------------------------------------

  // Completion queue to transmitter
  logic                       cpl_valid;
  logic                       cpl_ready;
  completion_t                cpl;
  logic                       cplq_rd_en;
  logic [6:0]                 cplq_rd_addr;
  logic [FLIT_W-1:0]          cplq_rd_data;
  logic                       cplq_release_valid;
  logic [CPLQ_SLOT_W-1:0]     cplq_release_slot;

  // Receiver to transmitter, replay buffer and receive buffer
  logic                       rbw_valid;
  logic [FLIT_W-1:0]          rbw_flit;
  logic                       rbw_commit;
  logic                       rbw_drop;
  logic [7:0]                 rbw_space;
  logic [SEQ_W-1:0]           rx_ack_seq;
  logic                       rx_ack_changed;
  logic                       rx_ack_send;
  logic                       rx_nack_send;
  logic                       rx_retrain;
  logic                       rx_traffic;
  logic                       rx_train_valid;
  logic                       rx_train_seen;
  logic                       rx_train_reset;
  logic [7:0]                 rx_train_free;
  logic                       rx_peer_valid;
  logic                       rx_peer_nack;
  logic [SEQ_W-1:0]           rx_peer_ack;
  logic                       rx_credit_valid;
  logic [FREED_W-1:0]         rx_credit_freed;

  // Training state from the transmitter
  logic                       train_start;
  logic                       train_snapshot;
  logic                       train_up;
  logic                       train_reset_round;
  logic                       train_peer_reset;

  // Receive buffer counts
  logic [FREED_W-1:0]         rxb_freed;
  logic                       rxb_freed_changed;
  logic [7:0]                 rxb_snapshot;

  // Transmitter and replay buffer
  logic                       rp_wr_valid;
  logic [FLIT_W-1:0]          rp_wr_flit;
  logic                       rp_wr_header;
  logic                       tx_new_busy;
  logic                       tx_rp_mid;
  logic                       rp_pop;
  logic                       rp_room_ok;
  logic                       rp_busy;
  logic                       rp_valid;
  logic [FLIT_W-1:0]          rp_flit;
  logic                       rp_header;
  logic                       rp_first;
  logic                       rp_ready;

  icb_link_tx u_link_tx (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req                 (req),
    .comb_rd_en          (comb_rd_en),
    .comb_rd_addr        (comb_rd_addr),
    .comb_rd_data        (comb_rd_data),
    .comb_mask_rd_en     (comb_mask_rd_en),
    .comb_mask_rd_line   (comb_mask_rd_line),
    .comb_mask_rd_data   (comb_mask_rd_data),
    .comb_release_valid  (comb_release_valid),
    .comb_release_line   (comb_release_line),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl                 (cpl),
    .cplq_rd_en          (cplq_rd_en),
    .cplq_rd_addr        (cplq_rd_addr),
    .cplq_rd_data        (cplq_rd_data),
    .cplq_release_valid  (cplq_release_valid),
    .cplq_release_slot   (cplq_release_slot),
    .link_cfg            (link_cfg),
    .link_up             (link_up),
    .link_training       (link_training),
    .stat_trainings      (stat_trainings),
    .lnk_tx_data         (lnk_tx_data),
    .lnk_tx_valid        (lnk_tx_valid),
    .rx_ack_seq          (rx_ack_seq),
    .rx_ack_changed      (rx_ack_changed),
    .rx_ack_send         (rx_ack_send),
    .rx_nack_send        (rx_nack_send),
    .rx_retrain          (rx_retrain),
    .rx_traffic          (rx_traffic),
    .rx_train_valid      (rx_train_valid),
    .rx_train_seen       (rx_train_seen),
    .rx_train_reset      (rx_train_reset),
    .rx_train_free       (rx_train_free),
    .rx_credit_valid     (rx_credit_valid),
    .rx_credit_freed     (rx_credit_freed),
    .rxb_freed           (rxb_freed),
    .rxb_freed_changed   (rxb_freed_changed),
    .rxb_snapshot        (rxb_snapshot),
    .train_start         (train_start),
    .train_snapshot      (train_snapshot),
    .train_up            (train_up),
    .train_reset_round (train_reset_round),
    .train_peer_reset    (train_peer_reset),
    .peer_abort          (peer_abort),
    .rp_wr_valid         (rp_wr_valid),
    .rp_wr_flit          (rp_wr_flit),
    .rp_wr_header        (rp_wr_header),
    .tx_new_busy         (tx_new_busy),
    .tx_rp_mid           (tx_rp_mid),
    .rp_pop              (rp_pop),
    .rp_room_ok          (rp_room_ok),
    .rp_busy             (rp_busy),
    .rp_valid            (rp_valid),
    .rp_flit             (rp_flit),
    .rp_header           (rp_header),
    .rp_first            (rp_first),
    .rp_ready            (rp_ready)
  );

  icb_replay u_replay (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync),
    .scan_en             (scan_en),
    .rp_wr_valid         (rp_wr_valid),
    .rp_wr_flit          (rp_wr_flit),
    .rp_wr_header        (rp_wr_header),
    .tx_new_busy         (tx_new_busy),
    .tx_rp_mid           (tx_rp_mid),
    .rp_pop              (rp_pop),
    .rp_room_ok          (rp_room_ok),
    .rp_busy             (rp_busy),
    .rp_valid            (rp_valid),
    .rp_flit             (rp_flit),
    .rp_header           (rp_header),
    .rp_first            (rp_first),
    .rp_ready            (rp_ready),
    .rx_peer_valid       (rx_peer_valid),
    .rx_peer_nack        (rx_peer_nack),
    .rx_peer_ack         (rx_peer_ack),
    .link_up             (link_up),
    .train_start         (train_start),
    .train_up            (train_up),
    .train_reset_round (train_reset_round),
    .train_peer_reset    (train_peer_reset),
    .stat_replays        (stat_replays),
    .stat_lost_packets   (stat_lost_packets)
  );

  icb_link_rx u_link_rx (
    .clk                      (core_clk),
    .rst_n                    (core_rst_sync),
    .scan_en                  (scan_en),
    .lnk_rx_data              (lnk_rx_data),
    .lnk_rx_valid             (lnk_rx_valid),
    .cpl_wr_en                (cpl_wr_en),
    .cpl_wr_addr              (cpl_wr_addr),
    .cpl_wr_data              (cpl_wr_data),
    .cpl_done_valid           (cpl_done_valid),
    .cpl_done                 (cpl_done),
    .tag_gen                  (tag_gen),
    .tag_busy                 (tag_busy),
    .peer_reset               (peer_reset),
    .rbw_valid                (rbw_valid),
    .rbw_flit                 (rbw_flit),
    .rbw_commit               (rbw_commit),
    .rbw_drop                 (rbw_drop),
    .rbw_space                (rbw_space),
    .link_up                  (link_up),
    .train_start              (train_start),
    .train_up                 (train_up),
    .train_reset_round      (train_reset_round),
    .train_peer_reset         (train_peer_reset),
    .rx_ack_seq               (rx_ack_seq),
    .rx_ack_changed           (rx_ack_changed),
    .rx_ack_send              (rx_ack_send),
    .rx_nack_send             (rx_nack_send),
    .rx_retrain               (rx_retrain),
    .rx_traffic               (rx_traffic),
    .rx_train_valid           (rx_train_valid),
    .rx_train_seen            (rx_train_seen),
    .rx_train_reset           (rx_train_reset),
    .rx_train_free            (rx_train_free),
    .rx_peer_valid            (rx_peer_valid),
    .rx_peer_nack             (rx_peer_nack),
    .rx_peer_ack              (rx_peer_ack),
    .rx_credit_valid          (rx_credit_valid),
    .rx_credit_freed          (rx_credit_freed),
    .stat_crc_errors          (stat_crc_errors),
    .stat_dropped_completions (stat_rx_dropped)
  );

  logic                       rxb_valid;
  logic                       rxb_ready;
  logic [FLIT_W-1:0]          rxb_flit;
  logic                       rxb_first;
  logic                       rxb_last;
  logic                       rxb_stale;

  icb_rx_buffer u_rx_buffer (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync),
    .scan_en             (scan_en),
    .rbw_valid           (rbw_valid),
    .rbw_flit            (rbw_flit),
    .rbw_commit          (rbw_commit),
    .rbw_drop            (rbw_drop),
    .rbw_space           (rbw_space),
    .train_start         (train_start),
    .train_snapshot      (train_snapshot),
    .train_up            (train_up),
    .train_reset_round (train_reset_round),
    .train_peer_reset    (train_peer_reset),
    .rxb_freed           (rxb_freed),
    .rxb_freed_changed   (rxb_freed_changed),
    .rxb_snapshot        (rxb_snapshot),
    .rxb_valid           (rxb_valid),
    .rxb_ready           (rxb_ready),
    .rxb_flit            (rxb_flit),
    .rxb_first           (rxb_first),
    .rxb_last            (rxb_last),
    .rxb_stale           (rxb_stale)
  );

  //--------------------------------------------------------------------------
  // Inbound group
  //--------------------------------------------------------------------------

  logic                       slot_available;
  logic [CPLQ_SLOT_W-1:0]     slot_free;
  logic                       slot_take;
  logic [CPLQ_SLOT_W-1:0]     slot_take_slot;
  logic                       slot_return_valid;
  logic [CPLQ_SLOT_W-1:0]     slot_return;
  logic                       data_wr_en;
  logic [6:0]                 data_wr_addr;
  logic [FLIT_W-1:0]          data_wr_data;
  logic                       desc_valid;
  logic                       desc_ready;
  completion_t                desc;
  logic                       rx_event_valid;
  logic [VECTOR_W-1:0]        rx_event_vector;
  logic [LEVEL_W-1:0]         rx_event_level;

  icb_inbound u_inbound (
    .clk               (core_clk),
    .rst_n             (core_rst_sync),
    .scan_en           (scan_en),
    .peer_reset        (peer_reset),
    .rxb_valid         (rxb_valid),
    .rxb_ready         (rxb_ready),
    .rxb_flit          (rxb_flit),
    .rxb_first         (rxb_first),
    .rxb_last          (rxb_last),
    .rxb_stale         (rxb_stale),
    .inbound_cfg       (inbound_cfg),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .slot_available    (slot_available),
    .slot_free         (slot_free),
    .slot_take         (slot_take),
    .slot_take_slot    (slot_take_slot),
    .slot_return_valid (slot_return_valid),
    .slot_return       (slot_return),
    .data_wr_en        (data_wr_en),
    .data_wr_addr      (data_wr_addr),
    .data_wr_data      (data_wr_data),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc              (desc),
    .rx_event_valid    (rx_event_valid),
    .rx_event_vector   (rx_event_vector),
    .rx_event_level    (rx_event_level),
    .stat_inbound_miss (stat_inbound_miss)
  );

  icb_completion_queue u_completion_queue (
    .clk                (core_clk),
    .rst_n              (core_rst_sync),
    .scan_en            (scan_en),
    .peer_reset         (peer_reset),
    .slot_available     (slot_available),
    .slot_free          (slot_free),
    .slot_take          (slot_take),
    .slot_take_slot     (slot_take_slot),
    .slot_return_valid  (slot_return_valid),
    .slot_return        (slot_return),
    .data_wr_en         (data_wr_en),
    .data_wr_addr       (data_wr_addr),
    .data_wr_data       (data_wr_data),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc               (desc),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl                (cpl),
    .cplq_rd_en         (cplq_rd_en),
    .cplq_rd_addr       (cplq_rd_addr),
    .cplq_rd_data       (cplq_rd_data),
    .cplq_release_valid (cplq_release_valid),
    .cplq_release_slot  (cplq_release_slot)
  );

  icb_events u_events (
    .clk             (core_clk),
    .rst_n           (core_rst_sync),
    .scan_en         (scan_en),
    .evt_tx_valid    (evt_tx_valid),
    .evt_tx_ready    (evt_tx_ready),
    .evt_tx_vector   (evt_tx_vector),
    .evt_tx_level    (evt_tx_level),
    .evt_out_valid   (evt_out_valid),
    .evt_out_ready   (evt_out_ready),
    .evt_out_vector  (evt_out_vector),
    .evt_out_level   (evt_out_level),
    .stat_event_drop (stat_event_drop),
    .rx_event_valid  (rx_event_valid),
    .rx_event_vector (rx_event_vector),
    .rx_event_level  (rx_event_level),
    .evt_irq         (evt_irq),
    .evt_rx_valid    (evt_rx_valid),
    .evt_rx_ready    (evt_rx_ready),
    .evt_rx_vector   (evt_rx_vector),
    .evt_rx_level    (evt_rx_level)
  );

  icb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  icb_regs #(
    .WINDOWS (WINDOWS)
  ) u_regs (
    .clk                      (core_clk),
    .rst_n                    (core_rst_sync),
    .scan_en                  (scan_en),
    .access_valid             (access_valid),
    .access_write             (access_write),
    .access_addr              (access_addr),
    .access_wdata             (access_wdata),
    .access_done              (access_done),
    .access_rdata             (access_rdata),
    .window_cfg               (window_cfg),
    .inbound_cfg              (inbound_cfg),
    .link_cfg                 (link_cfg),
    .link_up                  (link_up),
    .link_training            (link_training),
    .stat_training            (stat_trainings),
    .stat_crc_error           (stat_crc_errors),
    .stat_lost_packets        (stat_lost_packets),
    .stat_dropped_completions ({1'b0, stat_rx_dropped} + {1'b0, stat_tags_dropped}),
    .stat_read_timeout        (stat_read_timeout),
    .stat_replay              (stat_replays),
    .stat_inbound_miss        (stat_inbound_miss),
    .stat_event_drop          (stat_event_drop),
    .stat_peer_reset          (peer_reset)
  );

  icb_passthrough u_passthrough (
    .clk    (core_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
