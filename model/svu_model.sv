package svu_model_pkg;

  localparam int CONTEXTS = 4;
  localparam int VREGS = 32;
  localparam int PREGS = 16;
  localparam int BEATS = 4;
  localparam int LANES = 8;
  localparam int MAC_LATENCY = 4;

  typedef bit [255:0] beat_t;
  typedef bit [31:0] pword_t;

  // op classes
  localparam int CLASS_INT = 0;
  localparam int CLASS_MINMAX = 1;
  localparam int CLASS_CMP = 2;
  localparam int CLASS_PERM = 3;
  localparam int CLASS_MAC = 4;
  localparam int CLASS_CHAIN = 5;
  localparam int CLASS_LD = 6;
  localparam int CLASS_ST = 7;

  typedef struct {
    bit [63:0] word;
    int cls;
    int func;
    int vd;
    int vs1;
    int vs2;
    int vs3;
    int pg;
    int pmode;
    int pd;
    int imm;
    int cvt_fmt;
    int tag;
  } op_t;

  typedef struct {
    beat_t a;
    beat_t b;
    beat_t c;
    bit [2:0] func;
    bit [8:0] tag;
    bit known;
    int op_id;
    int beat;
  } mac_expect_t;

  typedef struct {
    beat_t data;
    bit [8:0] tag;
    bit known;
    int op_id;
    int beat;
  } chain_expect_t;

  typedef struct {
    beat_t data;
    bit [7:0] tag;
    bit [1:0] beat_number;
    bit known;
    int op_id;
  } store_expect_t;

  function automatic op_t decode(bit [63:0] word);
    op_t op;
    op.word = word;
    op.cls = int'(word[5:3]);
    op.func = int'(word[2:0]);
    op.vd = int'(word[10:6]);
    op.vs1 = int'(word[15:11]);
    op.vs2 = int'(word[20:16]);
    op.vs3 = int'(word[25:21]);
    op.pg = int'(word[29:26]);
    op.pmode = int'(word[31:30]);
    op.pd = int'(word[35:32]);
    op.imm = int'(word[40:36]);
    op.cvt_fmt = int'(word[42:41]);
    op.tag = int'(word[53:46]);
    return op;
  endfunction

  function automatic bit [63:0] encode(int cls, int func, int vd = 0, int vs1 = 0, int vs2 = 0,
                                       int vs3 = 0, int pg = 0, int pmode = 0, int pd = 0,
                                       int imm = 0, int cvt_fmt = 0, int cvt_half = 0,
                                       int cvt_scale = 0, int tag = 0);
    bit [63:0] word = '0;
    word[5:3] = cls[2:0];
    word[2:0] = func[2:0];
    word[10:6] = vd[4:0];
    word[15:11] = vs1[4:0];
    word[20:16] = vs2[4:0];
    word[25:21] = vs3[4:0];
    word[29:26] = pg[3:0];
    word[31:30] = pmode[1:0];
    word[35:32] = pd[3:0];
    word[40:36] = imm[4:0];
    word[42:41] = cvt_fmt[1:0];
    word[43] = cvt_half[0];
    word[45:44] = cvt_scale[1:0];
    word[53:46] = tag[7:0];
    return word;
  endfunction

  function automatic bit is_defined(op_t op);
    if (op.pmode == 3)
      return 0;
    case (op.cls)
      CLASS_INT, CLASS_MINMAX, CLASS_PERM: return op.func <= 6;
      CLASS_CMP: return op.func <= 5;
      CLASS_MAC: return 1;
      default: return op.func == 0;
    endcase
  endfunction

  // sources read from the register banks, one entry per distinct register
  function automatic void source_list(op_t op, ref int regs[$]);
    int candidates[$];
    regs.delete();
    case (op.cls)
      CLASS_INT, CLASS_MINMAX: begin
        candidates.push_back(op.vs1);
        if (!(op.cls == CLASS_INT && op.func == 6))
          candidates.push_back(op.vs2);
        if (op.pmode == 1)
          candidates.push_back(op.vd);
      end
      CLASS_CMP: begin
        candidates.push_back(op.vs1);
        candidates.push_back(op.vs2);
      end
      CLASS_PERM: begin
        candidates.push_back(op.vs1);
        if (op.func != 6)
          candidates.push_back(op.vs2);
      end
      CLASS_MAC: begin
        candidates.push_back(op.vs1);
        candidates.push_back(op.vs2);
        candidates.push_back(op.vs3);
      end
      CLASS_CHAIN, CLASS_ST: candidates.push_back(op.vs1);
      default: ;
    endcase
    foreach (candidates[i]) begin
      bit seen = 0;
      foreach (regs[j])
        if (regs[j] == candidates[i])
          seen = 1;
      if (!seen)
        regs.push_back(candidates[i]);
    end
  endfunction

  // extra issue cycles per beat: registers that share a bank sit in different rows
  function automatic int conflict_cycles_per_beat(op_t op);
    int regs[$];
    int count[8];
    int worst = 1;
    source_list(op, regs);
    foreach (count[i])
      count[i] = 0;
    foreach (regs[i])
      count[regs[i] % 8]++;
    foreach (count[i])
      if (count[i] > worst)
        worst = count[i];
    return worst - 1;
  endfunction

  // the array row's arithmetic, shared with the testbench's row model
  function automatic beat_t mac_row(beat_t a, beat_t b, beat_t c, bit [2:0] func);
    beat_t result;
    for (int i = 0; i < LANES; i++) begin
      bit [31:0] x = a[32*i +: 32];
      bit [31:0] y = b[32*i +: 32];
      bit [31:0] z = c[32*i +: 32];
      bit [31:0] r;
      case (func)
        3'd0: r = x * y + z;
        3'd1: r = x * y - z;
        3'd2: r = z - x * y;
        3'd3: r = x + y + z;
        3'd4: r = (x & y) ^ z;
        3'd5: r = x * z + y;
        3'd6: r = {16'h0, x[15:0]} * {16'h0, y[15:0]} + z;
        default: r = (x ^ y) + {z[15:0], z[31:16]};
      endcase
      result[32*i +: 32] = r;
    end
    return result;
  endfunction

  function automatic bit [31:0] lane_result(int cls, int func, bit [31:0] x, bit [31:0] y);
    if (cls == CLASS_INT) begin
      case (func)
        0: return x + y;
        1: return x - y;
        2: return x & y;
        3: return x | y;
        4: return x ^ y;
        5: return x & ~y;
        default: return x;
      endcase
    end
    case (func)
      0: return ($signed(x) < $signed(y)) ? x : y;
      1: return ($signed(x) > $signed(y)) ? x : y;
      2: return (x < y) ? x : y;
      3: return (x > y) ? x : y;
      4: return x << y[4:0];
      5: return x >> y[4:0];
      default: return $unsigned($signed(x) >>> y[4:0]);
    endcase
  endfunction

  function automatic beat_t integer_beat(int cls, int func, int pmode, beat_t src1, beat_t src2,
                                         beat_t old, pword_t governing);
    beat_t result;
    for (int i = 0; i < LANES; i++) begin
      bit active = (pmode == 0) || governing[4*i];
      bit [31:0] value = lane_result(cls, func, src1[32*i +: 32], src2[32*i +: 32]);
      if (!active)
        value = (pmode == 1) ? old[32*i +: 32] : 32'h0;
      result[32*i +: 32] = value;
    end
    return result;
  endfunction

  function automatic pword_t compare_beat(int func, int pmode, beat_t src1, beat_t src2,
                                          pword_t governing);
    pword_t result = '0;
    for (int i = 0; i < LANES; i++) begin
      bit [31:0] x = src1[32*i +: 32];
      bit [31:0] y = src2[32*i +: 32];
      bit active = (pmode == 0) || governing[4*i];
      bit hit;
      case (func)
        0: hit = (x == y);
        1: hit = (x != y);
        2: hit = ($signed(x) > $signed(y));
        3: hit = ($signed(x) >= $signed(y));
        4: hit = (x > y);
        default: hit = (x >= y);
      endcase
      result[4*i] = active && hit;
    end
    return result;
  endfunction

  function automatic beat_t permute_beat(int func, int imm, beat_t src1, beat_t src2,
                                         pword_t governing);
    beat_t result = '0;
    bit [511:0] pair = {src2, src1};
    int position = 0;
    case (func)
      0:
        for (int j = 0; j < 32; j++) begin
          bit [7:0] index = src2[8*j +: 8];
          result[8*j +: 8] = (index < 32) ? src1[8*index +: 8] : 8'h0;
        end
      1:
        for (int k = 0; k < 16; k++) begin
          result[8*(2*k) +: 8] = src1[8*k +: 8];
          result[8*(2*k+1) +: 8] = src2[8*k +: 8];
        end
      2:
        for (int k = 0; k < 16; k++) begin
          result[8*(2*k) +: 8] = src1[8*(16+k) +: 8];
          result[8*(2*k+1) +: 8] = src2[8*(16+k) +: 8];
        end
      3:
        for (int j = 0; j < 32; j++)
          result[8*j +: 8] = pair[8*(2*j) +: 8];
      4:
        for (int j = 0; j < 32; j++)
          result[8*j +: 8] = pair[8*(2*j+1) +: 8];
      5:
        for (int j = 0; j < 32; j++)
          result[8*j +: 8] = pair[8*(j+imm) +: 8];
      default:
        for (int j = 0; j < 32; j++)
          if (governing[j]) begin
            result[8*position +: 8] = src1[8*j +: 8];
            position++;
          end
    endcase
    return result;
  endfunction

  class svu_model;

    beat_t vreg[CONTEXTS][VREGS][BEATS];
    bit vknown[CONTEXTS][VREGS][BEATS];
    pword_t preg[CONTEXTS][PREGS][BEATS];
    bit pknown[CONTEXTS][PREGS][BEATS];

    mac_expect_t mac_expect[CONTEXTS][$];
    chain_expect_t chain_expect[CONTEXTS][$];
    store_expect_t store_expect[CONTEXTS][$];

    // predicted counters
    longint ops_accepted;
    longint ops_dropped;
    longint beats_issued;
    longint cvt_beats;
    longint conflicts;

    longint class_ops[8];
    int unknown_beats;

    function new();
      foreach (vknown[c, r, b])
        vknown[c][r][b] = 0;
      foreach (pknown[c, p, b])
        pknown[c][p][b] = 0;
      clear_counters();
      unknown_beats = 0;
    endfunction

    function void clear_counters();
      ops_accepted = 0;
      ops_dropped = 0;
      beats_issued = 0;
      cvt_beats = 0;
      conflicts = 0;
    endfunction

    // a core reset loses every op in flight and every beat not yet seen
    function void core_reset();
      for (int c = 0; c < CONTEXTS; c++) begin
        mac_expect[c].delete();
        chain_expect[c].delete();
        store_expect[c].delete();
      end
      clear_counters();
    endfunction

    function void forget_vreg(int ctx, int r);
      for (int b = 0; b < BEATS; b++)
        vknown[ctx][r][b] = 0;
    endfunction

    function void forget_preg(int ctx, int p);
      for (int b = 0; b < BEATS; b++)
        pknown[ctx][p][b] = 0;
    endfunction

    function int pending_beats();
      int total = 0;
      for (int c = 0; c < CONTEXTS; c++)
        total += mac_expect[c].size() + chain_expect[c].size() + store_expect[c].size();
      return total;
    endfunction

    // executes one accepted op; returns 0 when the op is dropped
    function bit accept(int ctx, bit [63:0] word, int op_id, beat_t load_data[BEATS]);
      op_t op = decode(word);
      ops_accepted++;
      if (!is_defined(op)) begin
        ops_dropped++;
        return 0;
      end

      class_ops[op.cls]++;
      beats_issued += longint'(BEATS);
      conflicts += longint'(BEATS * conflict_cycles_per_beat(op));
      if ((op.cls == CLASS_MAC || op.cls == CLASS_CHAIN) && op.cvt_fmt != 0)
        cvt_beats += longint'(BEATS);

      for (int b = 0; b < BEATS; b++) begin
        beat_t s1 = vreg[ctx][op.vs1][b];
        beat_t s2 = vreg[ctx][op.vs2][b];
        beat_t s3 = vreg[ctx][op.vs3][b];
        beat_t old = vreg[ctx][op.vd][b];
        pword_t governing = preg[ctx][op.pg][b];
        bit k1 = vknown[ctx][op.vs1][b];
        bit k2 = vknown[ctx][op.vs2][b];
        bit k3 = vknown[ctx][op.vs3][b];
        bit kd = vknown[ctx][op.vd][b];
        bit kg = pknown[ctx][op.pg][b];
        bit [8:0] beat_tag = {ctx[1:0], op.vd[4:0], b[1:0]};

        case (op.cls)
          CLASS_INT, CLASS_MINMAX: begin
            bit uses_vs2 = !(op.cls == CLASS_INT && op.func == 6);
            vreg[ctx][op.vd][b] = integer_beat(op.cls, op.func, op.pmode, s1, s2, old, governing);
            vknown[ctx][op.vd][b] = k1 && (k2 || !uses_vs2) && (kd || op.pmode != 1)
                                    && (kg || op.pmode == 0);
          end
          CLASS_CMP: begin
            preg[ctx][op.pd][b] = compare_beat(op.func, op.pmode, s1, s2, governing);
            pknown[ctx][op.pd][b] = k1 && k2 && (kg || op.pmode == 0);
          end
          CLASS_PERM: begin
            vreg[ctx][op.vd][b] = permute_beat(op.func, op.imm, s1, s2, governing);
            vknown[ctx][op.vd][b] = (op.func == 6) ? (k1 && kg) : (k1 && k2);
          end
          CLASS_MAC: begin
            mac_expect_t entry;
            entry.a = s1;
            entry.b = s2;
            entry.c = s3;
            entry.func = op.func[2:0];
            entry.tag = beat_tag;
            entry.known = k1 && k2 && k3;
            entry.op_id = op_id;
            entry.beat = b;
            mac_expect[ctx].push_back(entry);
            if (!entry.known)
              unknown_beats++;
            vreg[ctx][op.vd][b] = mac_row(s1, s2, s3, op.func[2:0]);
            vknown[ctx][op.vd][b] = entry.known;
          end
          CLASS_CHAIN: begin
            chain_expect_t entry;
            entry.data = s1;
            entry.tag = beat_tag;
            entry.known = k1;
            entry.op_id = op_id;
            entry.beat = b;
            chain_expect[ctx].push_back(entry);
            if (!entry.known)
              unknown_beats++;
          end
          CLASS_LD: begin
            vreg[ctx][op.vd][b] = load_data[b];
            vknown[ctx][op.vd][b] = 1;
          end
          default: begin
            store_expect_t entry;
            entry.data = s1;
            entry.tag = op.tag[7:0];
            entry.beat_number = b[1:0];
            entry.known = k1;
            entry.op_id = op_id;
            store_expect[ctx].push_back(entry);
            if (!entry.known)
              unknown_beats++;
          end
        endcase
      end
      return 1;
    endfunction

  endclass

endpackage
