// Shared widths, codes and field layouts of the map segment codec.
package msc_pkg;

  // SIZES
  localparam int NUM_PARTS = 4;
  localparam int NUM_ENGINES = 2;        // update engines per partition
  localparam int NUM_SLOTS = 256;        // per partition
  localparam int NUM_CHUNKS = 512;
  localparam int SPILL_RESERVE = NUM_PARTS * NUM_ENGINES;
  localparam int SIDE_QUEUE_DEPTH = 8;
  localparam int UPDATE_QUEUE_DEPTH = 4;
  localparam int PART_QUEUE_DEPTH = 4;   // u_reqq entries per partition

  // Credits held by the sender at reset, one per receiver buffer entry
  localparam int REQ_CREDITS = 4;        // partition input buffer
  localparam int RSP_CREDITS = 4;        // north merge buffer per partition
  localparam int XLAT_CREDITS = 6;       // south merge buffer per partition
  localparam int SPILL_CREDITS = 4;      // spill area request buffer per partition

  // FTL REQUEST (96 bits)
  localparam int REQ_W = 96;
  typedef enum logic [2:0] {
    OP_LOOKUP  = 3'd0,
    OP_UPDATE  = 3'd1,
    OP_INSTALL = 3'd2,
    OP_EVICT   = 3'd3
  } ftl_op_e;                            // 3'd4 to 3'd7 are illegal

  typedef struct packed {
    logic [2:0]  op;
    logic [11:0] id;
    logic [42:0] lpn;                    // tag 42:16, slot 15:8, partition 7:6, offset 5:0
    logic [5:0]  len;                    // pages lpn to lpn+len
    logic [31:0] ppa;
  } ftl_req_t;

  // NORTH RESPONSE AND SOUTH TRANSLATION (48 bits each)
  localparam int RSP_W = 48;
  typedef enum logic [3:0] {
    ST_OK        = 4'd0,
    ST_MISS      = 4'd1,
    ST_NOFIT     = 4'd2,
    ST_ERR_OP    = 4'd3,
    ST_ERR_RANGE = 4'd4
  } status_e;

  typedef struct packed {
    logic [11:0] id;
    logic [3:0]  status;
    logic [31:0] detail;
  } rsp_t;

  typedef struct packed {
    logic [11:0] id;
    logic [1:0]  part;
    logic        spill;                  // the delta came from a spill chunk
    logic        exception;              // the address carries a delta
    logic [31:0] ppa;
  } xlat_t;

  // REQUEST INTO A PARTITION (93 bits)
  typedef enum logic [1:0] {
    POP_LOOKUP  = 2'd0,
    POP_UPDATE  = 2'd1,
    POP_INSTALL = 2'd2,
    POP_EVICT   = 2'd3
  } part_op_e;

  typedef struct packed {
    logic [1:0]  op;
    logic [11:0] id;
    logic [26:0] tag;
    logic [7:0]  slot;
    logic [5:0]  offset;
    logic [5:0]  len;
    logic [31:0] ppa;
  } part_req_t;

  // SEGMENT SLOT (256 bits, low half in SRAM 0, high half in SRAM 1)
  localparam int SLOT_W = 256;
  localparam int MAX_RUNS = 4;
  localparam int INLINE_EXC = 2;
  localparam int SPILL_EXC = 5;
  localparam int MAX_EXC = INLINE_EXC + SPILL_EXC;
  localparam int ROW_W = 27;             // encoder decision record: start, then gap and run changes per run count
  localparam int DELTA_W = 16;

  typedef struct packed {
    logic [31:0] base;
    logic [5:0]  start;
  } run_t;

  typedef struct packed {
    logic [15:0] delta;                  // two's complement
    logic [5:0]  offset;
  } exc_t;

  typedef struct packed {
    logic [18:0] reserved;               // written as zero
    exc_t [1:0]  exc;                    // inline exceptions, lowest offset in exc[0]
    run_t [3:0]  run;                    // run[0] starts at offset 0
    logic [8:0]  spill_ptr;
    logic        spill_valid;
    logic [1:0]  exc_count;              // 0 to 2 inline
    logic [1:0]  run_last;               // number of runs minus one
    logic [26:0] tag;
  } slot_t;

  // SPILL CHUNK (128 bits, two 64-bit beats, beat 0 low)
  typedef struct packed {
    logic [4:0]  reserved;
    exc_t [4:0]  exc;                    // spilled exceptions 2 to 6, lowest offset in exc[0]
    logic [7:0]  slot;
    logic [1:0]  part;
    logic [2:0]  count;                  // 0 to 5
  } chunk_t;

  // SPILL CHANNEL, PARTITION TO TOP
  typedef enum logic [2:0] {
    SP_LREAD = 3'd0,                     // lookup read: match one offset
    SP_EREAD = 3'd1,                     // engine read: two beats
    SP_ALLOC = 3'd2,
    SP_WRITE = 3'd3,                     // one beat
    SP_FREE  = 3'd4
  } spill_op_e;

  typedef struct packed {
    logic [2:0]  op;
    logic [3:0]  tag;                    // requester: side queue entry, or 8 + engine
    logic [8:0]  chunk;
    logic [5:0]  offset;                 // SP_LREAD
    logic        beat;                   // SP_WRITE
    logic        reserve;                // SP_ALLOC may take a reserved chunk
    logic [63:0] wdata;                  // SP_WRITE
  } spill_req_t;

  // SPILL CHANNEL, TOP TO PARTITION
  typedef enum logic [1:0] {
    SR_LREAD = 2'd0,                     // data[16] hit, data[15:0] delta
    SR_EREAD = 2'd1,                     // one beat of chunk data
    SR_ALLOC = 2'd2                      // data[9] granted, data[8:0] chunk
  } spill_rsp_e;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  tag;
    logic        beat;
    logic [63:0] data;
  } spill_rsp_t;

  // PARTITION EVENTS, one cycle pulses counted at the top
  typedef struct packed {
    logic lookup_hit;
    logic lookup_miss;
    logic update_applied;
    logic update_nofit;
    logic spill_full;
  } part_events_t;

endpackage
