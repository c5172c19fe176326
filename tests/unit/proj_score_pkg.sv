package proj_score_pkg;

  import maputo_cta_pkg::*;

  typedef struct {
    bit        known;
    bit        stale;
    bit        late;
    bit        candidate;
    bit        inlier;
    bit        clipped;
    bit [15:0] ru;
    bit [15:0] rv;
  } score_t;

  // the reference arithmetic of the pose scoring rules
  function automatic score_t reference_score(logic [255:0] word, logic [63:0] model, logic [63:0] row,
                                             logic [31:0] focal_word, logic [31:0] centre_word,
                                             logic [15:0] frame_now, logic frame_valid, int led,
                                             logic [24:0] inlier_thresh);
    score_t result;
    longint r [9];
    longint t [3];
    longint coordinate [3];
    longint x;
    longint y;
    longint z;
    longint s;
    longint m;
    longint y0;
    longint e;
    longint y1;
    longint xn;
    longint yn;
    longint u;
    longint v;
    longint mx;
    longint my;
    longint ru;
    longint rv;
    longint su;
    longint sv;
    for (int k = 0; k < 9; k++) begin
      r[k] = longint'($signed(word[16 * k +: 16]));
    end
    t[0] = longint'($signed(word[144 +: 20]));
    t[1] = longint'($signed(word[164 +: 20]));
    t[2] = longint'($signed(word[184 +: 20]));
    x = longint'($signed(model[11:0]));
    y = longint'($signed(model[23:12]));
    z = longint'($signed(model[35:24]));
    for (int k = 0; k < 3; k++) begin
      coordinate[k] = (r[3 * k] * x + r[3 * k + 1] * y + r[3 * k + 2] * z + (t[k] <<< 14)) >>> 14;
    end

    result.known = row[ROW_LIVE] && row[ROW_ID_VALID] && int'(row[ROW_LED +: 7]) == led;
    result.stale = result.known && row[ROW_STAMP +: 4] != word[POSE_FRAME +: 4];
    result.late = !frame_valid || frame_now != word[POSE_FRAME +: 16];
    result.candidate = result.known && row[ROW_MATCHED] && !result.stale && coordinate[2] > 0;
    result.inlier = 1'b0;
    result.clipped = 1'b0;
    result.ru = '0;
    result.rv = '0;
    if (result.candidate) begin
      s = 0;
      for (int b = 0; b < 40; b++) begin
        if (coordinate[2][b]) begin
          s = b;
        end
      end
      m = s >= 15 ? coordinate[2] >> (s - 15) : coordinate[2] << (15 - s);
      y0 = (longint'(1) << 23) / (129 + 2 * ((m >> 9) & 63));
      e = (longint'(1) << 32) - m * y0;
      y1 = (y0 * e) >> 31;
      xn = saturate(( coordinate[0] * y1) >>> (s + 2), 131071, -131072);
      yn = saturate((coordinate[1] * y1) >>> (s + 2), 131071, -131072);
      result.clipped = xn != (( coordinate[0] * y1) >>> (s + 2)) || yn != ((coordinate[1] * y1) >>> (s + 2));
      u = longint'(centre_word[14:0]) + ((longint'(focal_word[15:0]) * xn) >>> 14);
      v = longint'(centre_word[30:16]) + ((longint'(focal_word[31:16]) * yn) >>> 14);
      mx = longint'(15'(row[ROW_PX +: 15] - 15'($signed(row[ROW_VX +: 9]))));
      my = longint'(15'(row[ROW_PY +: 15] - 15'($signed(row[ROW_VY +: 9]))));
      ru = u - mx;
      rv = v - my;
      su = saturate(ru, 4095, -4095);
      sv = saturate(rv, 4095, -4095);
      result.inlier = su * su + sv * sv <= longint'(inlier_thresh);
      result.ru = 16'(saturate(ru, 32767, -32768));
      result.rv = 16'(saturate(rv, 32767, -32768));
    end
    return result;
  endfunction

  function automatic longint saturate(longint value, longint high, longint low);
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

endpackage
