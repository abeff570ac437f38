// ============================================================================
// rmc_pkg.sv : shared widths, opcodes and field positions
// ============================================================================

package rmc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int GROUPS          = 2048;
  localparam int SLICES          = 4;
  localparam int SLICE_GROUPS    = 512;
  localparam int MAX_RECEIVERS   = 16;
  localparam int WINDOW          = 64;
  localparam int PSN_WIDTH       = 24;
  localparam int GROUP_WIDTH     = 11;
  localparam int SLICE_GROUP_WIDTH = 9;
  localparam int SLICE_SCAN      = 8;
  localparam int TOP_SCAN        = 40;

  // ---------------------------------------------------------------------------
  // Event opcodes (evt_data[1:0])
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_TRANSMIT = 2'd0;
  localparam logic [1:0] OP_ACK      = 2'd1;
  localparam logic [1:0] OP_NACK     = 2'd2;
  localparam logic [1:0] OP_CNP      = 2'd3;

  // ---------------------------------------------------------------------------
  // Slice issue kinds (sl_evt_kind)
  // ---------------------------------------------------------------------------
  localparam logic [2:0] KIND_TRANSMIT = 3'd0;
  localparam logic [2:0] KIND_ACK      = 3'd1;
  localparam logic [2:0] KIND_NACK     = 3'd2;
  localparam logic [2:0] KIND_CNP      = 3'd3;
  localparam logic [2:0] KIND_EXPIRY   = 3'd4;
  localparam logic [2:0] KIND_CONFIG   = 3'd5;
  localparam logic [2:0] KIND_READ     = 3'd6;

  // ---------------------------------------------------------------------------
  // Event fields (evt_data)
  // ---------------------------------------------------------------------------
  localparam int EVT_OPCODE_LSB   = 0;
  localparam int EVT_GROUP_LSB    = 16;
  localparam int EVT_RECEIVER_LSB = 32;
  localparam int EVT_PSN_LSB      = 40;
  localparam int EVT_BITMAP_LSB   = 64;

  // ---------------------------------------------------------------------------
  // Credit fields (crd_data)
  // ---------------------------------------------------------------------------
  localparam int CRD_GROUP_LSB       = 0;
  localparam int CRD_BASE_LSB        = 11;
  localparam int CRD_OUTSTANDING_LSB = 35;
  localparam int CRD_CREDITS_LSB     = 42;
  localparam int CRD_REFUSED_BIT     = 50;

  // ---------------------------------------------------------------------------
  // Retransmit request fields (rtx_data)
  // ---------------------------------------------------------------------------
  localparam int RTX_GROUP_LSB = 0;
  localparam int RTX_FIRST_LSB = 11;
  localparam int RTX_MASK_LSB  = 35;
  localparam int RTX_MASK_BITS = 29;

  // ---------------------------------------------------------------------------
  // Sequence entry fields (sequence macro row)
  // ---------------------------------------------------------------------------
  localparam int SEQ_NEXT_LSB    = 0;
  localparam int SEQ_WINDOW_LSB  = 24;
  localparam int SEQ_MASK_LSB    = 31;
  localparam int SEQ_ACTIVE_BIT  = 47;
  localparam int SEQ_GRANTS_LSB  = 48;
  localparam int SEQ_REFUSED_LSB = 55;
  localparam int SEQ_IGNORED_LSB = 71;

  // ---------------------------------------------------------------------------
  // Timer entry fields (fakeram7_2048x39 row)
  // ---------------------------------------------------------------------------
  localparam int TMR_ARMED_BIT    = 0;
  localparam int TMR_RETRY_LSB    = 1;
  localparam int TMR_DEADLINE_LSB = 4;
  localparam int TMR_PSN_LSB      = 15;
  localparam int LAP_WIDTH        = 11;

  // ---------------------------------------------------------------------------
  // Timer operations (sl_tmr_op)
  // ---------------------------------------------------------------------------
  localparam logic [1:0] TMR_DISARM  = 2'd0;
  localparam logic [1:0] TMR_ARM     = 2'd1;
  localparam logic [1:0] TMR_BACKOFF = 2'd2;

  // ---------------------------------------------------------------------------
  // Slice status bits (sl_crd_status)
  // ---------------------------------------------------------------------------
  localparam int STATUS_DROPPED = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_IGNORED = 2;

  // ---------------------------------------------------------------------------
  // Slice issue argument (sl_evt_bitmap) for pseudo-events
  // ---------------------------------------------------------------------------
  localparam int CFG_WINDOW_LSB      = 0;
  localparam int CFG_ACTIVE_BIT      = 7;
  localparam int CFG_MASK_LSB        = 8;
  localparam int EXPIRY_RETRY_LSB    = 0;
  localparam int READ_COUNTERS_BIT   = 0;

  // ---------------------------------------------------------------------------
  // Register ring frames and register map
  // ---------------------------------------------------------------------------
  localparam logic [1:0]  RING_READ        = 2'd0;
  localparam logic [1:0]  RING_WRITE       = 2'd1;
  localparam logic [1:0]  RING_OK          = 2'd2;
  localparam logic [1:0]  RING_ERROR       = 2'd3;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_STATUS       = 16'h0001;
  localparam logic [15:0] REG_TIMEOUT      = 16'h0002;
  localparam logic [15:0] REG_GROUP_MASK   = 16'h0003;
  localparam logic [15:0] REG_EVENTS       = 16'h0010;
  localparam logic [15:0] REG_CREDITS      = 16'h0011;
  localparam logic [15:0] REG_RETRANSMITS  = 16'h0012;
  localparam logic [15:0] REG_EXPIRIES     = 16'h0013;
  localparam logic [15:0] REG_DROPPED      = 16'h0014;
  localparam logic [15:0] REG_REFUSED      = 16'h0015;
  localparam logic [15:0] REG_IGNORED      = 16'h0016;
  localparam logic [3:0]  REG_GROUP_PAGE   = 4'h1;
  localparam logic [3:0]  REG_COUNTER_PAGE = 4'h2;

  localparam logic [31:0] ID_VALUE         = 32'h524D4301;
  localparam logic [10:0] TIMEOUT_RESET    = 11'd28;
  localparam logic [15:0] MASK_RESET       = 16'hFFFF;

endpackage
