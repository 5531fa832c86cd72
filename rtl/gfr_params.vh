// ============================================================================
// gfr_params.vh : shared field positions and sizes
// ============================================================================

// Packet descriptor fields
localparam D_CLS_LSB   = 0;
localparam D_STRIP_LSB = 3;
localparam D_RHDR_LSB  = 10;
localparam D_TEID_LSB  = 17;
localparam D_QFI_LSB   = 49;
localparam D_FKEY_LSB  = 55;
localparam D_FOFF_LSB  = 143;
localparam D_FMF_LSB   = 156;
localparam D_FLEN_LSB  = 157;
localparam D_SLEN_LSB  = 173;
localparam D_IFRAG_LSB = 189;
localparam DESC_W      = 190;

// Packet classes
localparam CLS_PASS        = 3'd0;
localparam CLS_GPDU        = 3'd1;
localparam CLS_GPDU_IFRAG  = 3'd2;
localparam CLS_OFRAG_FIRST = 3'd3;
localparam CLS_OFRAG_NEXT  = 3'd4;

// Output flags (m_axis_tuser bits 63:48)
localparam F_HIT         = 0;
localparam F_MISS        = 1;
localparam F_NOT_GTP     = 2;
localparam F_REASSEMBLED = 3;
localparam F_FRAG_PASS   = 4;
localparam F_FRAG_REPLAY = 5;
localparam F_INNER_FRAG  = 6;
localparam F_OUTER_FRAG  = 7;
localparam F_MAC_ERROR   = 8;
localparam F_TRUNCATED   = 9;

// Stash entry {valid, sub[9:0], teid[31:0]}
localparam STASH_W = 43;
