package agw_pkg;

  // sizing
  localparam int WAYS = 6;
  localparam int WAY_BITS = 3;
  localparam int BANKS = 4;
  localparam int BUCKET_BITS = 9;
  localparam int TAGS = 64;
  localparam int TAG_BITS = 6;
  localparam int PRQ_BITS = 8;

  // key signature of a request that waits to leave, from hash bit 11 up
  localparam int SIGN_BITS = 16;
  localparam int SIGNATURE_BITS = 13;

  // scan chains per level, fixed after the first synthesis
  localparam int SLICE_CHAINS = 16;
  localparam int REQ_CHAINS = 60;
  localparam int TOP_CHAINS = 20;
  localparam int SCAN_CHAINS = TOP_CHAINS + REQ_CHAINS + BANKS * SLICE_CHAINS;

  // entry data, bits of the codeword that are not check bits
  localparam int DATA_BITS = 247;
  localparam int CODE_BITS = 256;
  localparam int E_VALID = 0;
  localparam int E_STATIC = 1;
  localparam int E_FAMILY = 2;
  localparam int E_VRF = 3;
  localparam int E_ADDR = 19;
  localparam int E_MAC = 147;
  localparam int E_VTEP = 195;
  localparam int E_AGE = 211;
  localparam int E_USED = 219;

  // data bits 246:219 are always zero, so neither the slice's read path nor a result carries them
  localparam int FIELD_BITS = E_USED;

  // the key is data bits 146:2: family, VRF, address
  localparam int KEY_BITS = 145;
  localparam int KEY_LSB = E_FAMILY;

  // operation kinds on lkp, cfg, cmd, res and rsp
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_DELETE = 3'd3;
  localparam logic [2:0] OP_RAW = 3'd4;

  // slice frame: the value of the frame counter while a command sits in the slice input register
  localparam logic [1:0] FRAME_LOOKUP_A = 2'd0;
  localparam logic [1:0] FRAME_UPDATE_READ = 2'd1;
  localparam logic [1:0] FRAME_LOOKUP_B = 2'd2;
  localparam logic [1:0] FRAME_UPDATE_WRITE = 2'd3;

  // cycles from slice input register to slice output register
  localparam int SLICE_LATENCY = 5;

  // cycles of the bucket sweep after reset
  localparam int SWEEP_CYCLES = 256;

endpackage
