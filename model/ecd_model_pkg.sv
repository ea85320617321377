// Garpike-ECD reference model

package ecd_model_pkg;

  // Rounding and clamping
  function automatic longint rnd(longint v, int s);
    if (s <= 0) begin
      return v;
    end
    return (v + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sym(longint v, int s);
    if (v >= 0) begin
      return rnd(v, s);
    end
    return -rnd(-v, s);
  endfunction

  function automatic longint sat(longint v, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (v > top) begin
      return top;
    end
    if (v < -top - 1) begin
      return -top - 1;
    end
    return v;
  endfunction

  function automatic longint sat16s(longint v);
    if (v > 32767) begin
      return 32767;
    end
    if (v < -32767) begin
      return -32767;
    end
    return v;
  endfunction

  function automatic longint sign_of(longint v);
    if (v > 0) begin
      return 1;
    end
    if (v < 0) begin
      return -1;
    end
    return 0;
  endfunction

  // Sign-extend the low bits of a value
  function automatic longint sext(longint v, int bits);
    longint m;
    m = (longint'(1) <<< bits) - 1;
    v = v & m;
    if (v[bits-1]) begin
      return v - (longint'(1) <<< bits);
    end
    return v;
  endfunction

  // Wrap to a signed width, as a register of that width does
  function automatic longint wrap(longint v, int bits);
    return sext(v, bits);
  endfunction

  // Canceller reference of tap k for T taps
  function automatic int cancel_ref(int pwm_phase, int k, int taps);
    int shift;
    int p;
    shift = (k * 512) / taps;
    p = (pwm_phase + shift) % 1024;
    if (p < 512) begin
      return 2 * p - 511;
    end
    return 1535 - 2 * p;
  endfunction

  // Canceller step gain g = round(32 / T), in sixteenths
  function automatic int cancel_gain(int taps);
    return (64 + taps) / (2 * taps);
  endfunction

  // Carrier phase step and remainder for M frames per period
  function automatic void carrier_step(int period, output int q, output int rm);
    q = 65536 / period;
    rm = 65536 % period;
  endfunction

  // Carrier phase of frame f, closed form
  function automatic int carrier_phase(int frame, int period);
    return int'((longint'(frame) * 65536) / period);
  endfunction

  // Frame in progress that an alignment decision gives, from the partition's ref_* inputs;
  // -1 leaves the count waiting
  function automatic int period_start(bit ref_valid, bit ref_zero, bit ref_last, bit ref_late);
    if (!ref_valid || ref_zero && !ref_late || ref_last && ref_late) begin
      return 0;
    end
    if (ref_zero && ref_late) begin
      return 1;
    end
    return -1;
  endfunction

  // Far relation of a pair i < j, the offset of -2 to +1 frames: j's frame in progress at i's
  // frame start less i's frame. It is taken at a counted start of frame 0 of either partition,
  // from the other's frame of the same age, which must be M-1, 0 or 1. At i's start that frame
  // is the offset, and at j's start the offset is -1 less it.
  function automatic bit offset_take(int frame, int period, bit at_higher, output int offset);
    int other;
    other = (frame == period - 1) ? -1 : frame;
    offset = at_higher ? -1 - other : other;
    return other >= -1 && other <= 1;
  endfunction

  // Near relation of a pair i < j, taken in the middle of frame 0 of i: the count of j less that
  // of i, from j's frame M-1, 0 or 1
  function automatic bit count_take(int frame, int period, output int difference);
    difference = (frame == period - 1) ? -1 : frame;
    return frame == period - 1 || frame == 0 || frame == 1;
  endfunction

  // Offset from partition p to its reference r, r's frame in progress at p's frame start less
  // p's frame, from the offset of the pair
  function automatic int reference_offset(int offset, bit reference_lower);
    return reference_lower ? -1 - offset : offset;
  endfunction

  // Reference of partition p: the elder of the eligible others related to p, or of all eligible
  // others where none is related, or -1 where no other is eligible. became[q] is the core cycle
  // in which q became eligible, and of equal cycles the lower number is the elder.
  function automatic int reference_choice(int p, bit [3:0] eligible, bit [3:0] related,
                                          longint became [4]);
    bit [3:0] candidates;
    int       elder;
    candidates = eligible & related;
    candidates[p] = 1'b0;
    if (candidates == '0) begin
      candidates = eligible;
      candidates[p] = 1'b0;
    end
    elder = -1;
    for (int q = 0; q < 4; q++) begin
      if (candidates[q] && (elder < 0 || became[q] < became[elder])) begin
        elder = q;
      end
    end
    return elder;
  endfunction

  // Whether partition p forgets its relations: it is not eligible, another partition is, and no
  // eligible partition is related to it
  function automatic bit relations_forgotten(int p, bit [3:0] eligible, bit [3:0] related);
    bit [3:0] others;
    others = eligible;
    others[p] = 1'b0;
    return !eligible[p] && others != '0 && (others & related) == '0;
  endfunction

  // Frame of the reference that coincides with the deciding partition's frame, from the
  // reference's bits: -1 stands for M-1, and -2 for none
  function automatic int coincident_frame(bit zero, bit last, bit one, bit late);
    if (last) return late ? 0 : -1;
    if (zero) return late ? 1 : 0;
    if (one) return late ? 2 : 1;
    return -2;
  endfunction

  // First frame that keeps a near pair's count difference (count of the partition less that of
  // its reference), or -1 to wait
  function automatic int count_start(int coincident, int difference);
    int wanted;
    wanted = coincident + difference;
    if (coincident < -1 || wanted < 0 || wanted > 1) begin
      return -1;
    end
    return wanted;
  endfunction

  // First frame that keeps a far pair's relation, or -1 to wait: the reference's frame in
  // progress less the offset to it. Only frames M-1, 0 and 1 of the reference are seen, so in
  // any other frame the count waits, even where the difference is 0 modulo M.
  function automatic int offset_start(int offset, bit zero, bit last, bit one);
    int wanted;
    if (!(zero || last || one)) begin
      return -1;
    end
    wanted = (last ? -1 : one ? 1 : 0) - offset;
    return (wanted == 0 || wanted == 1) ? wanted : -1;
  endfunction

  // Window end that a write of M loads, (p + 1) * floor(M / 4) - 1
  function automatic int window_end_default(int part_id, int period);
    return (part_id + 1) * (period / 4) - 1;
  endfunction

  // Cycles from a noted sample of channel 0 at the ports to the alignment decision
  localparam int ALIGN_DELAY = 5;

  // Period scaling shift, 10 - floor(log2 M)
  function automatic int period_shift(int period);
    int lg;
    lg = 0;
    while ((2 << lg) <= period) begin
      lg++;
    end
    return 10 - lg;
  endfunction

  // P_PERIOD clamp
  function automatic int period_taken(int value);
    value = value & 11'h7FF;
    if (value < 16) begin
      return 16;
    end
    if (value > 1024) begin
      return 1024;
    end
    return value;
  endfunction

  // Segment table address for a dumped In
  function automatic int segment_address(int channel, longint in_value);
    int seg;
    seg = 0;
    if (in_value >= 0) begin
      seg = int'((in_value >>> 21) & 31);
    end
    return channel * 32 + seg;
  endfunction

  // Linearizer, from In and the two table words
  function automatic longint linearize(longint in_value, logic [63:0] seg_word, logic [31:0] temp_word);
    longint u;
    longint c3;
    longint c2;
    longint c1;
    longint c0;
    longint h2;
    longint h1;
    longint h0;
    longint gain;
    longint offset;
    u = 0;
    if (in_value >= 0) begin
      u = (in_value >>> 5) & 16'hFFFF;
    end
    c3 = sext(longint'(seg_word[63:48]), 16);
    c2 = sext(longint'(seg_word[47:32]), 16);
    c1 = sext(longint'(seg_word[31:16]), 16);
    c0 = sext(longint'(seg_word[15:0]), 16);
    h2 = ((c3 * u) >>> 16) + c2;
    h1 = ((h2 * u) >>> 16) + c1;
    h0 = ((h1 * u) >>> 16) + c0;
    gain = sext(longint'(temp_word[31:16]), 16);
    offset = sext(longint'(temp_word[15:0]), 16);
    return sat(((h0 * gain) >>> 12) + offset * 64, 24);
  endfunction

  // Transform of one axis from four probe positions
  function automatic longint axis_value(longint z[4], logic [63:0] weight_word);
    longint sum;
    sum = 0;
    for (int j = 0; j < 4; j++) begin
      sum += z[j] * sext(longint'(weight_word[16*j +: 16]), 16);
    end
    return sat(rnd(sum, 14), 24);
  endfunction

  // Weight set of the transform's plane reads. A read takes the set from CONTROL when it finds
  // the same plane, or no lower-numbered plane, read since the last take.
  class ecd_weight_set_model;
    bit [7:0] read_since_take;
    int       set_in_use;

    function new();
      reset();
    endfunction

    function void reset();
      read_since_take = '0;
      set_in_use = 0;
    endfunction

    // Read of a plane with CONTROL bits 14:13 at that cycle; returns the set its two axes use
    function int plane_read(int plane, int control_set);
      bit lower_read;
      lower_read = 0;
      for (int i = 0; i < plane; i++) begin
        lower_read |= read_since_take[i];
      end
      if (read_since_take[plane] || !lower_read) begin
        set_in_use = control_set;
        read_since_take = '0;
      end
      read_since_take[plane] = 1'b1;
      return set_in_use;
    endfunction
  endclass

  // Framer packet byte n (0 header, 1 to 4 data)
  function automatic logic [7:0] packet_byte(int axis, bit valid, longint a, int n);
    logic [27:0] wide;
    wide = 28'(a);
    case (n)
      0: return {1'b1, valid, 2'b00, 4'(axis)};
      1: return {1'b0, wide[27:21]};
      2: return {1'b0, wide[20:14]};
      3: return {1'b0, wide[13:7]};
      default: return {1'b0, wide[6:0]};
    endcase
  endfunction

  // One result at res_*
  typedef struct {
    int      channel;
    longint  z;
    bit      good;
    longint  in_value;
    longint  qn_value;
    int      seg_addr;
  } ecd_result_t;

  // Partition state and registers
  class ecd_part_model;
    int taps;
    int part_id;

    // registers
    bit [2:0] control;
    bit [1:0] status;
    int mu;
    int period;
    int window_end;
    int loop_gain;
    int lock_limit;
    int temp_index[8];

    // per-channel state
    longint coef[8][16];
    longint acc_i[8];
    longint acc_q[8];
    int theta[8];
    longint last_in[8];
    longint last_qn[8];
    bit broken[8];

    // frame count and carrier phase
    int frame;
    int phase;
    int remainder;
    bit waiting;
    bit noted;
    bit deriving;
    bit free_running;

    // tables
    logic [31:0] carrier[256];
    logic [63:0] segment[256];
    logic [31:0] temperature[256];
    logic [31:0] segment_hold;

    // last cancelled sample, for residual checks
    longint last_y[8];

    function new(int taps_in, int part_id_in);
      taps = taps_in;
      part_id = part_id_in;
      free_running = 1;
      for (int a = 0; a < 256; a++) begin
        carrier[a] = '0;
        segment[a] = '0;
        temperature[a] = '0;
      end
      reset();
    endfunction

    function ecd_part_model copy();
      ecd_part_model other;
      other = new(taps, part_id);
      other.control = control;
      other.status = status;
      other.mu = mu;
      other.period = period;
      other.window_end = window_end;
      other.loop_gain = loop_gain;
      other.lock_limit = lock_limit;
      other.temp_index = temp_index;
      other.coef = coef;
      other.acc_i = acc_i;
      other.acc_q = acc_q;
      other.theta = theta;
      other.last_in = last_in;
      other.last_qn = last_qn;
      other.broken = broken;
      other.frame = frame;
      other.phase = phase;
      other.remainder = remainder;
      other.waiting = waiting;
      other.noted = noted;
      other.deriving = deriving;
      other.free_running = free_running;
      other.carrier = carrier;
      other.segment = segment;
      other.temperature = temperature;
      other.segment_hold = segment_hold;
      other.last_y = last_y;
      return other;
    endfunction

    // Compare the state that outputs depend on
    function bit same_state(ecd_part_model other);
      if (control != other.control || status != other.status || mu != other.mu) return 0;
      if (period != other.period || window_end != other.window_end) return 0;
      if (loop_gain != other.loop_gain || lock_limit != other.lock_limit) return 0;
      if (frame != other.frame || phase != other.phase || remainder != other.remainder) return 0;
      if (waiting != other.waiting || noted != other.noted || deriving != other.deriving) return 0;
      if (segment_hold != other.segment_hold) return 0;
      for (int c = 0; c < 8; c++) begin
        if (temp_index[c] != other.temp_index[c]) return 0;
        if (acc_i[c] != other.acc_i[c] || acc_q[c] != other.acc_q[c]) return 0;
        if (theta[c] != other.theta[c] || broken[c] != other.broken[c]) return 0;
        if (last_in[c] != other.last_in[c] || last_qn[c] != other.last_qn[c]) return 0;
        for (int k = 0; k < 16; k++) begin
          if (coef[c][k] != other.coef[c][k]) return 0;
        end
      end
      for (int a = 0; a < 256; a++) begin
        if (carrier[a] != other.carrier[a] || segment[a] != other.segment[a]) return 0;
        if (temperature[a] != other.temperature[a]) return 0;
      end
      return 1;
    endfunction

    // Reset clears every register and keeps the tables. Like a write of M, it stops the frame
    // count until it is aligned, and the first windows are broken. A free-running model starts
    // the count at once, for checks that follow no period reference.
    function void reset();
      control = '0;
      status = '0;
      mu = 8;
      period = 64;
      window_end = 16 * part_id + 15;
      loop_gain = 12;
      lock_limit = 16'h0100;
      segment_hold = '0;
      deriving = 0;
      for (int c = 0; c < 8; c++) begin
        temp_index[c] = 0;
        acc_i[c] = 0;
        acc_q[c] = 0;
        theta[c] = 0;
        last_in[c] = 0;
        last_qn[c] = 0;
        broken[c] = 1;
        last_y[c] = 0;
        for (int k = 0; k < 16; k++) begin
          coef[c][k] = 0;
        end
      end
      restart_frames();
    endfunction

    function void restart_frames();
      frame = 0;
      phase = 0;
      remainder = 0;
      waiting = !free_running;
      noted = 0;
    endfunction

    // Follow the period reference: the count waits after a restart until it is aligned
    function void follow_reference();
      free_running = 0;
      restart_frames();
    endfunction

    // Start the count at a frame, with the phase and remainder that frame has
    function void start_frames(int first);
      frame = first;
      phase = carrier_phase(first, period);
      remainder = int'((longint'(first) * 65536) % period);
      waiting = 0;
      noted = 0;
    endfunction

    // Alignment decision for a noted sample of channel 0, from the ref_* inputs at the ports
    // ALIGN_DELAY cycles after that sample; it applies to the frame in progress
    function void decide(bit ref_valid, bit ref_zero, bit ref_last, bit ref_late);
      int first;
      if (!noted) begin
        return;
      end
      first = period_start(ref_valid, ref_zero, ref_last, ref_late);
      noted = 0;
      if (first >= 0) begin
        start_frames(first);
      end
    endfunction

    // q and rm of a new M are in place, and the count may be aligned again
    function void derived();
      deriving = 0;
    endfunction

    // BIST leaves zeros, clears the tables-loaded bit, stops the count and breaks the windows
    function void bist();
      restart_frames();
      broken = '{default: 1'b1};
      for (int a = 0; a < 256; a++) begin
        carrier[a] = '0;
        segment[a] = '0;
        temperature[a] = '0;
      end
      control[2] = 1'b0;
    endfunction

    function int window_end_taken();
      if (window_end >= period) begin
        return period - 1;
      end
      return window_end;
    endfunction

    function void write_reg(int addr, logic [31:0] data);
      addr = addr & 12'hFFF;
      if (addr == 12'h001) begin
        control = data[2:0];
      end else if (addr == 12'h002) begin
        status = status & ~data[1:0];
      end else if (addr == 12'h003) begin
        mu = int'(data[3:0]);
      end else if (addr == 12'h004) begin
        period = period_taken(int'(data[10:0]));
        window_end = window_end_default(part_id, period);
        deriving = !free_running;
        restart_frames();
        broken = '{default: 1'b1};
      end else if (addr == 12'h005) begin
        window_end = int'(data[9:0]);
        restart_frames();
        broken = '{default: 1'b1};
      end else if (addr == 12'h006) begin
        loop_gain = int'(data[4:0]);
      end else if (addr == 12'h007) begin
        lock_limit = int'(data[15:0]);
      end else if (addr >= 12'h008 && addr < 12'h010) begin
        temp_index[addr - 12'h008] = int'(data[4:0]);
      end else if (addr >= 12'h010 && addr < 12'h018) begin
        theta[addr - 12'h010] = int'(data[15:0]);
      end else if (addr >= 12'h040 && addr < 12'h0C0) begin
        if (((addr - 12'h040) % 16) < taps) begin
          coef[(addr - 12'h040) / 16][(addr - 12'h040) % 16] = sext(longint'(data[15:0]), 16);
        end
      end else if (addr >= 12'h100 && addr < 12'h200) begin
        carrier[addr - 12'h100] = data;
      end else if (addr >= 12'h200 && addr < 12'h400) begin
        if (addr[0]) begin
          segment_hold = data;
        end else begin
          segment[(addr - 12'h200) / 2] = {segment_hold, data};
        end
      end else if (addr >= 12'h400 && addr < 12'h500) begin
        temperature[addr - 12'h400] = data;
      end
    endfunction

    function logic [31:0] read_reg(int addr);
      addr = addr & 12'hFFF;
      if (addr == 12'h000) return 32'hECD10000 + 32'(taps);
      if (addr == 12'h001) return 32'(control);
      if (addr == 12'h002) return 32'(status);
      if (addr == 12'h003) return 32'(mu);
      if (addr == 12'h004) return 32'(period);
      if (addr == 12'h005) return 32'(window_end);
      if (addr == 12'h006) return 32'(loop_gain);
      if (addr == 12'h007) return 32'(lock_limit);
      if (addr >= 12'h008 && addr < 12'h010) return 32'(temp_index[addr - 12'h008]);
      if (addr >= 12'h010 && addr < 12'h018) return 32'(theta[addr - 12'h010]);
      if (addr >= 12'h018 && addr < 12'h020) return 32'(last_in[addr - 12'h018]);
      if (addr >= 12'h020 && addr < 12'h028) return 32'(last_qn[addr - 12'h020]);
      if (addr >= 12'h040 && addr < 12'h0C0) begin
        if (((addr - 12'h040) % 16) < taps) begin
          return 32'(coef[(addr - 12'h040) / 16][(addr - 12'h040) % 16]);
        end
        return '0;
      end
      if (addr >= 12'h100 && addr < 12'h200) return carrier[addr - 12'h100];
      if (addr >= 12'h200 && addr < 12'h400) begin
        if (addr[0]) return segment[(addr - 12'h200) / 2][63:32];
        return segment[(addr - 12'h200) / 2][31:0];
      end
      if (addr >= 12'h400 && addr < 12'h500) return temperature[addr - 12'h400];
      return '0;
    endfunction

    // Canceller for one sample; returns y and updates the coefficients
    function longint cancel(int channel, longint x, int pwm_phase);
      longint sum;
      longint e;
      longint y;
      int r[16];
      sum = 0;
      for (int k = 0; k < taps; k++) begin
        r[k] = cancel_ref(pwm_phase, k, taps);
        sum += coef[channel][k] * r[k];
      end
      e = rnd(sum, 11);
      y = sat(x - e, 16);
      if (control[0]) begin
        for (int k = 0; k < taps; k++) begin
          coef[channel][k] = sat16s(coef[channel][k] + sign_of(y) * sym(r[k] * cancel_gain(taps), mu + 4));
        end
      end
      last_y[channel] = y;
      return y;
    endfunction

    // One sample in channel order; returns 1 with a result on a dump. A sample of channel 0
    // that finds the count waiting, or that has a gap, is noted, and the count waits for
    // decide(). A free-running model never waits.
    function bit sample(int channel, longint x, bit gap, int pwm_phase, output ecd_result_t result);
      longint y;
      int a;
      longint cosv;
      longint sinv;
      bit dumped;
      int s;
      int q;
      int rm;

      if (gap) begin
        broken = '{default: 1'b1};
      end

      // Stop the count on a gap, and note a sample of channel 0 for alignment
      if (gap && channel != 0 && !free_running) begin
        restart_frames();
      end
      if (channel == 0 && (waiting || gap) && !free_running && !deriving) begin
        restart_frames();
        noted = 1;
      end

      y = cancel(channel, sext(x, 14), pwm_phase & 1023);

      a = ((phase + theta[channel]) >> 8) & 255;
      cosv = sext(longint'(carrier[a][31:16]), 16);
      sinv = sext(longint'(carrier[a][15:0]), 16);
      acc_i[channel] = wrap(acc_i[channel] + rnd(y * cosv, 15), 27);
      acc_q[channel] = wrap(acc_q[channel] + rnd(y * sinv, 15), 27);

      dumped = 0;
      result = '{default: 0};
      if (!waiting && frame == window_end_taken()) begin
        dumped = 1;
        s = period_shift(period);
        result.channel = channel;
        result.in_value = sat(acc_i[channel] <<< s, 27);
        result.qn_value = sat(acc_q[channel] <<< s, 27);
        if (control[1] && !broken[channel]) begin
          theta[channel] = int'((longint'(theta[channel]) - sym(result.qn_value, loop_gain)) & 16'hFFFF);
          if (result.in_value < 0
              && -result.in_value > (result.qn_value < 0 ? -result.qn_value : result.qn_value)) begin
            theta[channel] = (theta[channel] + 32768) & 16'hFFFF;
          end
        end
        result.good = control[2] && !broken[channel] && result.in_value >= 0
                      && (result.qn_value < 0 ? -result.qn_value : result.qn_value) < 256 * longint'(lock_limit);
        result.seg_addr = segment_address(channel, result.in_value);
        result.z = linearize(result.in_value, segment[result.seg_addr],
                             temperature[channel * 32 + temp_index[channel]]);
        last_in[channel] = result.in_value;
        last_qn[channel] = result.qn_value;
        acc_i[channel] = 0;
        acc_q[channel] = 0;
        broken[channel] = 0;
      end

      // Advance the frame after channel 7 without a divider. In channel order this is the
      // same as a step at the next sample of channel 0, and any gap stops the count.
      if (channel == 7 && !waiting) begin
        carrier_step(period, q, rm);
        frame++;
        phase += q;
        remainder += rm;
        if (remainder >= period) begin
          remainder -= period;
          phase++;
        end
        if (frame == period) begin
          frame = 0;
        end
        phase = phase & 16'hFFFF;
      end
      return dumped;
    endfunction
  endclass

endpackage
