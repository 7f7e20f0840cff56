// Kimbolton-QM shared sizes and codes

package kqm_pkg;

  localparam int VOQS = 1024;
  localparam int VOQ_W = 10;
  localparam int CLASSES = 8;
  localparam int CLASS_W = 3;
  localparam int BANKS = 8;
  localparam int BANK_ADDR_W = 7;

  localparam int BYTES_W = 24;
  localparam int LEN_W = 14;
  localparam int TS_W = 16;
  localparam int BUCKETS = 32;
  localparam int BUCKET_W = 5;
  localparam int FILL_W = 34;

  localparam int LIMIT_W = 24;
  localparam int RATE_W = 16;
  localparam int LIMIT_CAP = 16760832;

  // eviction requests and commands
  localparam int MOVE_W = 12;
  localparam int MOVE_MAX = 2048;
  localparam int SLOTS = 8;
  localparam int SLOT_W = 3;
  localparam int REQ_W = SLOT_W + VOQ_W + MOVE_W;
  localparam int MNT_TAG_W = 4;
  localparam int CMD_SLOTS = 16;
  localparam int CMD_SLOT_W = 4;
  localparam int EPOCH_W = 2;
  localparam int PAGE_W = 14;
  localparam int OFFSET_W = 16;
  localparam int CHANNELS = 8;

  // queue word
  localparam int ONCHIP_LSB = 0;
  localparam int OFFCHIP_LSB = 24;
  localparam int HEAD_TS_LSB = 48;

  // enqueue descriptor fields
  localparam int ENQ_VOQ_LSB = 0;
  localparam int ENQ_CLASS_LSB = 10;
  localparam int ENQ_LEN_LSB = 13;
  localparam int ENQ_TS_LSB = 27;

  // dequeue event fields
  localparam int DEQ_VOQ_LSB = 0;
  localparam int DEQ_BYTES_LSB = 10;
  localparam int DEQ_TS_LSB = 24;

  // maintenance operations on a queue word
  typedef enum logic [1:0] {
    MNT_VALIDATE = 2'd0,
    MNT_ROLLBACK = 2'd1,
    MNT_SWEEP    = 2'd2
  } mnt_op_e;

  typedef enum logic [1:0] {
    RES_MOVED  = 2'd0,
    RES_STALE  = 2'd1,
    RES_REFILE = 2'd2,
    RES_DONE   = 2'd3
  } mnt_res_e;

endpackage
