package maputo_cta_pkg;

  // sizes
  localparam int CAMERAS = 4;
  localparam int TRACK_ROWS = 127;
  localparam int MISS_LIMIT = 3;
  localparam int NO_REF = 127;

  // track row fields
  localparam int ROW_PX = 0;
  localparam int ROW_PY = 15;
  localparam int ROW_VX = 30;
  localparam int ROW_VY = 39;
  localparam int ROW_LED = 48;
  localparam int ROW_ID_VALID = 55;
  localparam int ROW_LIVE = 56;
  localparam int ROW_MATCHED = 57;
  localparam int ROW_STAMP = 58;
  localparam int ROW_MISS = 62;

  // pose word fields
  localparam int POSE_TX = 144;
  localparam int POSE_CAMERA = 204;
  localparam int POSE_CONTROLLER = 206;
  localparam int POSE_REFINE = 207;
  localparam int POSE_FRAME = 208;
  localparam int POSE_TAG = 224;

  // model word fields
  localparam int MODEL_REF = 36;

  // result beat types
  localparam logic [3:0] BEAT_OBSERVATION = 4'd1;
  localparam logic [3:0] BEAT_SCORE = 4'd2;
  localparam logic [3:0] BEAT_RESIDUAL = 4'd3;

  // memory map of the bist fail flags
  localparam int BIST_BLOB = 0;
  localparam int BIST_TRACK = 8;
  localparam int BIST_HISTORY = 12;
  localparam int BIST_QUEUE = 16;
  localparam int BIST_MODEL = 17;

endpackage
