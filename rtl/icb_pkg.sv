// Shared sizes, link packet layout, CRCs and configuration types of the bridge
package icb_pkg;

  // Fabric side
  localparam int ADDR_W = 48;
  localparam int DATA_W = 128;
  localparam int STRB_W = 16;
  localparam int ID_W = 8;
  localparam int LINE_ADDR_W = 42;
  localparam int PAGE_W = 36;

  // Link
  localparam int FLIT_W = 128;
  localparam int LANES = 4;
  localparam int LANE_W = 32;
  localparam int SEQ_W = 10;
  localparam int FREED_W = 10;
  localparam int DESKEW_DEPTH = 8;
  localparam int ALIGN_WINDOW = 8;
  localparam int RXBUF_FLITS = 128;
  localparam int REPLAY_FLITS = 512;
  localparam int REPLAY_TIMEOUT = 1024;
  localparam int ACK_IDLE_REPEAT = 256;
  localparam int ACK_HOLD_CYCLES = 4;
  localparam int TRAIN_GAP = 16;
  localparam int RESYNC_GAP = 2;
  localparam int CRC_RUN_LIMIT = 16;

  // Outbound
  localparam int COMB_LINES = 32;
  localparam int COMB_LINE_W = 5;
  localparam int TAGS = 64;
  localparam int TAG_W = 6;
  localparam int GEN_W = 2;
  localparam int CTX_WRITE_QUEUE = 16;

  // Inbound
  localparam int INBOUND_WINDOWS = 4;
  localparam int CPLQ_SLOTS = 32;
  localparam int CPLQ_SLOT_W = 5;

  // Events
  localparam int VECTORS = 64;
  localparam int VECTOR_W = 6;
  localparam int LEVEL_W = 3;

  // Packet and control flit types, in header bits [3:0]
  typedef enum logic [3:0] {
    PKT_NONE          = 4'h0,
    PKT_WRITE_FULL    = 4'h1,
    PKT_WRITE_PARTIAL = 4'h2,
    PKT_READ          = 4'h3,
    PKT_EVENT         = 4'h4,
    PKT_FLUSH         = 4'h5,
    PKT_COMPLETION    = 4'h6,
    PKT_COMPLETION_ERR = 4'h7,
    PKT_WRITE_RESP    = 4'h8,
    CTL_ACK           = 4'h9,
    CTL_NACK          = 4'hA,
    CTL_TRAIN         = 4'hB
  } pkt_type_t;

  // Common header fields
  localparam int H_TYPE_LO = 0;
  localparam int H_SEQ_LO = 4;
  localparam int H_ACK_LO = 14;
  localparam int H_FREED_LO = 24;
  localparam int H_CRC32_LO = 34;
  localparam int H_CRC16_LO = 66;

  // Type-specific fields. Headers with data carry a CRC-16 at [81:66] and
  // their payload from bit 82; header-only packets use bits 66 upward.
  localparam int H_WRITE_ADDR_LO = 82;
  localparam int H_CPL_TAG_LO = 82;
  localparam int H_CPL_GEN_LO = 88;
  localparam int H_CPL_STATUS_LO = 90;
  localparam int H_READ_ADDR_LO = 66;
  localparam int H_READ_TAG_LO = 108;
  localparam int H_READ_GEN_LO = 114;
  localparam int H_EVT_VECTOR_LO = 66;
  localparam int H_EVT_LEVEL_LO = 72;
  localparam int H_SHORT_TAG_LO = 66;
  localparam int H_SHORT_GEN_LO = 72;
  localparam int H_SHORT_STATUS_LO = 74;

  // Training flit: the alignment word sits in bits [31:16] of every lane
  localparam logic [15:0] ALIGN_WORD = 16'hBC5A;
  localparam int T_PEER_SEEN = 4;
  localparam int T_SENDER_RESET = 5;
  localparam int T_FREE_LO = 32;
  localparam int T_CRC16_LO = 96;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Swap modes
  localparam logic [1:0] SWAP_NONE = 2'd0;
  localparam logic [1:0] SWAP_16 = 2'd1;
  localparam logic [1:0] SWAP_32 = 2'd2;
  localparam logic [1:0] SWAP_64 = 2'd3;

  function automatic bit has_data(input logic [3:0] kind);
    return kind == PKT_WRITE_FULL || kind == PKT_WRITE_PARTIAL || kind == PKT_COMPLETION;
  endfunction

  // Requests that carry one of our read tags
  function automatic bit has_tag(input logic [3:0] kind);
    return kind == PKT_READ || kind == PKT_FLUSH;
  endfunction

  function automatic bit is_request(input logic [3:0] kind);
    return kind >= PKT_WRITE_FULL && kind <= PKT_FLUSH;
  endfunction

  function automatic bit is_completion(input logic [3:0] kind);
    return kind >= PKT_COMPLETION && kind <= PKT_WRITE_RESP;
  endfunction

  function automatic bit is_control(input logic [3:0] kind);
    return kind >= CTL_ACK && kind <= CTL_TRAIN;
  endfunction

  // Flits in a packet, header included
  function automatic logic [2:0] packet_flits(input logic [3:0] kind);
    case (kind)
      PKT_WRITE_FULL: return 3'd5;
      PKT_WRITE_PARTIAL: return 3'd6;
      PKT_COMPLETION: return 3'd5;
      default: return 3'd1;
    endcase
  endfunction

  // CRC-32, IEEE 802.3 polynomial, not reflected, bit 127 first
  function automatic logic [31:0] crc32_flit(input logic [31:0] crc, input logic [127:0] flit);
    logic [31:0] next;
    next = crc;
    for (int i = 127; i >= 0; i--) begin
      next = {next[30:0], 1'b0} ^ ((next[31] ^ flit[i]) ? 32'h04C1_1DB7 : 32'h0);
    end
    return next;
  endfunction

  // CRC-16, CCITT polynomial, not reflected, bit 127 first
  function automatic logic [15:0] crc16_flit(input logic [15:0] crc, input logic [127:0] flit);
    logic [15:0] next;
    next = crc;
    for (int i = 127; i >= 0; i--) begin
      next = {next[14:0], 1'b0} ^ ((next[15] ^ flit[i]) ? 16'h1021 : 16'h0);
    end
    return next;
  endfunction

  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;

  // Window registers; addresses are 4 KiB pages, bits [47:12]
  typedef struct packed {
    logic enable;
    logic [1:0] swap;
    logic [PAGE_W-1:0] base;
    logic [PAGE_W-1:0] mask;
    logic [PAGE_W-1:0] translation;
  } window_cfg_t;

  typedef struct packed {
    logic [15:0] combine_age;
    logic [15:0] read_timeout;
    logic retrain;
  } link_cfg_t;

  // Outbound request queue entry, from the combiner to the transmitter
  typedef struct packed {
    logic [3:0] kind;
    logic [LINE_ADDR_W-1:0] line_addr;
    logic [COMB_LINE_W-1:0] line;
    logic [TAG_W-1:0] tag;
    logic [GEN_W-1:0] gen;
    logic [VECTOR_W-1:0] vector;
    logic [LEVEL_W-1:0] level;
  } request_t;

  // Completion queue entry, from the completion queue to the transmitter
  typedef struct packed {
    logic [3:0] kind;
    logic [TAG_W-1:0] tag;
    logic [GEN_W-1:0] gen;
    logic [1:0] status;
    logic [CPLQ_SLOT_W-1:0] slot;
  } completion_t;

  // Committed completion, from the receiver to the tags, reorder buffer and AXI slave
  typedef struct packed {
    logic [3:0] kind;
    logic [TAG_W-1:0] tag;
    logic [GEN_W-1:0] gen;
    logic [1:0] status;
  } completion_done_t;

endpackage
