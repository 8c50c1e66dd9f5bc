// Shared types and constants of the group-by engine.
package groupby_pkg;

  // SIZES
  localparam int PARTITIONS       = 4;
  localparam int WAYS             = 6;
  localparam int HALF_SETS        = 128;
  localparam int SET_BITS         = 7;
  localparam int KEY_ADDRESS_BITS = 8;       // half * 128 + set
  localparam int TABLE_SLOTS      = 1536;    // way * 256 + key RAM address
  localparam int STASH_SLOTS      = 4;       // slots 1,536 to 1,539
  localparam int SLOT_BITS        = 11;
  localparam int THRESHOLD_MAX    = 1024;
  localparam int BATCH_ROWS_MAX   = 256;
  localparam int RUN_ROWS         = 4096;
  localparam int RUNS_MAX         = 256;
  localparam int SPILL_ROWS_MAX   = RUNS_MAX * RUN_ROWS;   // 1,048,576
  localparam int SRAM_ROW_BITS    = 20;
  localparam int LEAVES           = 256;
  localparam logic [31:0] HASH_MULTIPLIER = 32'h9E37_79B1;   // h1
  localparam logic [15:0] FOLD_MULTIPLIER = 16'h9E37;        // h2
  localparam int LOOKUP_LATENCY   = 3;       // partition slot lookup, merge phase
  localparam int SRAM_WRITE_DATA_DELAY = 2;  // NoBL, data two cycles behind its address
  localparam int SRAM_READ_LATENCY     = 8;  // core edge that samples the beat, counted from its address edge

  // ROW
  typedef struct packed {
    logic signed [31:0] value;
    logic [31:0]        key;
  } row_t;

  // entry of the ingress batch buffer, read two per engine cycle
  typedef struct packed {
    logic marker;        // end of query, never paired with a row
    row_t row;
  } ingress_entry_t;

  // row FIFO entry of a partition
  typedef struct packed {
    logic                  marker;
    logic [31:0]           index;      // query row index in commit order
    logic [SET_BITS-1:0]   left_set;   // h1[29:23]
    logic [SET_BITS-1:0]   right_set;  // h2[15:9]
    row_t                  row;
  } partition_entry_t;

  // TABLE WORDS
  typedef struct packed {
    logic [31:0] key;
    logic        valid;
  } way_entry_t;

  typedef way_entry_t [WAYS-1:0] key_data_t;   // way w in bits 33w+32:33w

  typedef struct packed {
    logic signed [31:0] max;
    logic signed [31:0] min;
    logic signed [63:0] sum;
    logic [31:0]        count;
  } payload_t;

  localparam int KEY_DATA_BITS      = 198;
  localparam int KEY_CHECK_BITS     = 9;
  localparam int KEY_WORD_BITS      = 207;     // check bits in [206:198]
  localparam int PAYLOAD_DATA_BITS  = 160;
  localparam int PAYLOAD_CHECK_BITS = 9;
  localparam int PAYLOAD_WORD_BITS  = 169;     // check bits in [168:160]

  // element of the table run
  typedef struct packed {
    logic [1:0]           partition;
    logic [SLOT_BITS-1:0] slot;
    logic [31:0]          key;
  } table_element_t;

  // GROUP RECORD, coded in 6 to 25 bytes on the egress link
  typedef struct packed {
    logic signed [31:0] max;
    logic signed [31:0] min;
    logic signed [63:0] sum;
    logic [31:0]        count;
    logic [31:0]        key;
  } record_t;

  // HAVING FILTER
  localparam logic [2:0] HAVING_GE = 3'd0, HAVING_GT = 3'd1, HAVING_LE = 3'd2,
                         HAVING_LT = 3'd3, HAVING_EQ = 3'd4, HAVING_NE = 3'd5;

  typedef struct packed {
    logic               enable;
    logic               sum;        // field, 0 COUNT, 1 SUM
    logic [2:0]         operator;
    logic signed [63:0] value;
  } having_t;

  // end-of-query status block, sent as the payload of the end-of-query frame
  typedef struct packed {
    logic [63:0]  having_value;
    logic [31:0]  groups_filtered;
    logic [31:0]  switch_row_3;
    logic [31:0]  switch_row_2;
    logic [31:0]  switch_row_1;
    logic [31:0]  switch_row_0;
    logic [15:0]  reserved_runs;
    logic [15:0]  runs;
    logic [31:0]  rows_spilled;
    logic [31:0]  records_sent;
    logic [31:0]  rows_committed;
    logic [15:0]  reserved_status;
    logic [7:0]   having_control;    // [4:0] as HAVING_CONTROL
    logic [7:0]   status;
  } eoq_status_t;                    // 384 bits

  // LINK FRAMING
  localparam logic [7:0] K28_5 = 8'hBC;   // comma and idle
  localparam logic [7:0] K27_7 = 8'hFB;   // start of batch
  localparam logic [7:0] K29_7 = 8'hFD;   // end of batch

  typedef struct packed {
    logic [7:0]  reserved;
    logic [7:0]  epoch;
    logic [15:0] count;
    logic [7:0]  flags;
    logic [7:0]  query_id;
    logic [15:0] sequence_number;
  } batch_header_t;                  // 64 bits, byte 0 on lane 0

  typedef struct packed {
    logic [15:0] reserved;
    logic [31:0] crc;
    logic [15:0] count;
  } batch_trailer_t;                 // 64 bits

  localparam int FLAG_LAST    = 0;   // ingress, last batch of the query
  localparam int FLAG_EOQ     = 1;   // egress, end-of-query frame
  localparam int FLAG_RESTART = 2;   // egress, first batch of a new epoch

  // return-pair message type byte: [7] xoff, [6:4] epoch low bits, [3:0] kind
  localparam logic [3:0] MSG_STATUS  = 4'h0;
  localparam logic [3:0] MSG_ACK     = 4'h1;
  localparam logic [3:0] MSG_NAK     = 4'h2;
  localparam logic [3:0] MSG_RESTART = 4'h3;

  // STATUS CODES
  typedef enum logic [7:0] {
    STATUS_OK             = 8'd0,
    STATUS_HOST_ABORT     = 8'd1,
    STATUS_RX_LINK_LOST   = 8'd2,
    STATUS_RX_CLOCK_LOST  = 8'd3,
    STATUS_SPILL_FULL     = 8'd4,
    STATUS_SRAM_UNCORRECTABLE  = 8'd5,
    STATUS_TABLE_UNCORRECTABLE = 8'd6,
    STATUS_ROW_LIMIT      = 8'd7,
    STATUS_RX_PROTOCOL    = 8'd8,
    STATUS_TX_PROTOCOL    = 8'd9,
    STATUS_TX_LINK_LOST   = 8'd10,
    STATUS_DOMAIN_RESET   = 8'd11,
    STATUS_RX_LINK_WAIT   = 8'd12,
    STATUS_TX_LINK_WAIT   = 8'd13
  } status_t;

  // HASH
  // CRCs of the key bytes, least significant first, reflected, initial 0, no final XOR
  function automatic logic [31:0] crc32_key(input logic [31:0] key);
    logic [31:0] crc = '0;
    for (int i = 0; i < 32; i++) begin
      crc[0] ^= key[i];
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32c_key(input logic [31:0] key);
    logic [31:0] crc = '0;
    for (int i = 0; i < 32; i++) begin
      crc[0] ^= key[i];
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] hash_key(input logic [31:0] key);
    return crc32_key(key) * HASH_MULTIPLIER;
  endfunction

  function automatic logic [15:0] fold_hash(input logic [31:0] key);
    logic [31:0] crc = crc32c_key(key);
    return (crc[31:16] ^ crc[15:0]) * FOLD_MULTIPLIER;
  endfunction

endpackage
