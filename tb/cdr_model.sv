// Cycle-level reference model of the clock-recovery data path and its serial source.
package cdr_model;

  localparam longint SAMPLE = 64'sd65536;   // one sample in phase units
  localparam int SLOTS = 4;
  localparam int TAPS = 4;
  localparam int PHASES = 64;
  localparam int INTERPOLATORS = 8;

  // RECORDS AND CYCLES
  typedef struct {
    logic [255:0] data;
    int first_cycle;
    int presentation_qclk;
    int number;
  } record_entry;

  typedef struct {
    longint base;
    int taken;
    bit slip;
    bit samples_valid;
    bit [3:0] valid;
    bit [3:0] decision;
    bit [3:0] early;
    bit [3:0] late;
    bit [31:0] sample;
    int balance;            // early minus late votes seen by the loop
    bit voted;
  } cycle_result;

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int width);
    value = value & ((64'sd1 <<< width) - 1);
    if (((value >> (width - 1)) & 1) != 0) value = value - (64'sd1 <<< width);
    return value;
  endfunction

  // INPUT HISTORY
  // One entry per sclk edge: what the input registers hold after it, and the divider schedule.
  // The reset synchronizer depth is not stated, so a cycle counts as registered in reset when
  // rst_n was low at its edge or at any of the three edges before.
  class input_history;
    logic [127:0] samples[$];
    bit valid[$];
    bit sync[$];
    bit reset_low[$];
    int counter[$];          // ec, -1 until the first div_sync
    bit qclk[$];
    bit hclk[$];
    bit known[$];
    int qclk_count[$];       // qclk edges up to and including this edge

    function int edges();
      return samples.size();
    endfunction

    function void push(logic [127:0] data, bit sample_valid, bit divider_sync, bit in_reset);
      int e;
      int count;
      bit schedule;
      e = samples.size();
      if (e == 0) count = -1;
      else if (sync[e - 1]) count = 1;
      else if (counter[e - 1] < 0) count = -1;
      else count = (counter[e - 1] + 1) % 4;
      samples.push_back(data);
      valid.push_back(sample_valid);
      sync.push_back(divider_sync);
      reset_low.push_back(in_reset);
      counter.push_back(count);

      // clocks follow the schedule eight edges later
      schedule = e >= 8 && counter[e - 8] >= 0;
      known.push_back(schedule);
      qclk.push_back(schedule && counter[e - 8] == 0);
      hclk.push_back(schedule && (counter[e - 8] == 0 || counter[e - 8] == 2));
      qclk_count.push_back((e == 0 ? 0 : qclk_count[e - 1]) + int'(qclk[e]));
    endfunction

    function int tag(int m);
      return sync[m] ? 0 : counter[m];
    endfunction

    function bit realigned(int m);
      return sync[m] && counter[m] != 0;
    endfunction

    function int previous_hclk(int e);
      int found;
      found = e - 1;
      while (found >= 0 && !hclk[found]) found--;
      return found;
    endfunction

    // the qclk edge with the given count
    function int qclk_edge(int count);
      int found;
      found = qclk_count.size() - 1;
      while (found >= 0 && !(qclk[found] && qclk_count[found] == count)) found--;
      return found;
    endfunction
  endclass

  // INTERPOLATOR
  // Kept outside the classes: Verilator 5.046 dropped local updates in class methods that call
  // other methods inside a loop.
  function automatic int filter(input_history history, int m, int whole, int tap0, int tap1, int tap2,
                                int tap3, output bit usable, output bit in_range);
    int taps [TAPS];
    longint total;
    int index;
    int cycle;
    logic [127:0] word;
    logic signed [7:0] value;
    taps = '{tap0, tap1, tap2, tap3};
    total = 0;
    usable = 1;
    in_range = whole - 1 >= -16 && whole + 2 <= 31;
    if (!in_range) begin
      usable = 0;
      return 0;
    end
    for (int t = 0; t < TAPS; t++) begin
      index = whole - 1 + t;
      cycle = m + (index >>> 4);
      word = history.samples[cycle];
      value = word[8 * (index & 15) +: 8];
      total = total + longint'(taps[t]) * longint'(value);
      if (!history.valid[cycle]) usable = 0;
      for (int e = cycle - 3; e <= cycle; e++)
        if (e < 0 || history.reset_low[e]) usable = 0;
    end
    total = saturate((total + 16) >>> 5, 8);
    return int'(total);
  endfunction

  // RUN MODEL
  // One instance per run, started at its first active cycle.
  class run_model;
    input_history history;

    longint period;
    longint phase_start;
    longint int_start;
    int proportional;
    int integral;
    int loop_delay;
    int record_delay;
    int jitter_step;
    bit jitter_enable;
    int coefficient [INTERPOLATORS][PHASES][TAPS];
    longint jitter_table [256];
    int ignore_votes_from;

    int start_cycle;
    int next_cycle;
    longint base;
    bit slip_pending;
    bit have_previous;
    bit previous_valid;
    bit previous_decision;
    bit fault;
    string fault_text;

    // loop state
    int hclk_number;
    longint integrator;
    int majority[$];
    int hclk_edge[$];
    int voting_cycles[int][$];
    int latency_min;
    int latency_max;

    // records
    int partial[$];
    int record_count;
    int slip_count;
    int cycle_count;
    record_entry records[$];
    cycle_result cycles[int];

    function new(input_history source);
      history = source;
      ignore_votes_from = 32'h7fffffff;
      latency_min = 1 << 30;
      latency_max = -1;
    endfunction

    function void copy_setup(run_model other);
      period = other.period;
      phase_start = other.phase_start;
      int_start = other.int_start;
      proportional = other.proportional;
      integral = other.integral;
      loop_delay = other.loop_delay;
      record_delay = other.record_delay;
      jitter_step = other.jitter_step;
      jitter_enable = other.jitter_enable;
      coefficient = other.coefficient;
      jitter_table = other.jitter_table;
    endfunction

    function void start(int cycle);
      start_cycle = cycle;
      next_cycle = cycle;
      base = phase_start;
      slip_pending = 0;
      have_previous = 0;
      hclk_number = 0;
      integrator = int_start;
      record_count = 0;
      slip_count = 0;
      cycle_count = 0;
      partial.delete();
      records.delete();
      fault = 0;
    endfunction

    function longint jitter(int h);
      if (!jitter_enable) return 0;
      return sign_extend(jitter_table[(h * jitter_step) % 256], 20);
    endfunction

    // INTERPOLATION
    function int interpolate(int table_index, longint position, int m, output bit usable);
      int phase;
      int whole;
      bit in_range;
      int result;
      whole = int'(position >>> 16);
      phase = int'((position >> 10) & 63);
      result = filter(history, m, whole, coefficient[table_index][phase][0], coefficient[table_index][phase][1],
                      coefficient[table_index][phase][2], coefficient[table_index][phase][3], usable, in_range);
      if (!in_range && !fault) begin
        fault = 1;
        fault_text = $sformatf("cycle %0d: window index %0d out of range", m, whole);
      end
      return result;
    endfunction

    // LOOP
    function longint update_loop(int m);
      int c;
      int previous;
      int balance;
      int majority_now;
      int h;
      int used;
      int k;
      int latency;
      int counted[$];
      longint step;

      // votes counted from the previous hclk edge on, that is of cycles previous-8 to m-9
      previous = history.previous_hclk(m);
      h = hclk_number;
      balance = 0;
      for (c = previous - 8; c <= m - 9; c++) begin
        if (c < start_cycle || !cycles.exists(c)) continue;
        if (c >= ignore_votes_from) continue;
        balance += cycles[c].balance;
        if (cycles[c].voted) voting_cycles[h].push_back(c);
      end
      majority_now = balance > 0 ? 1 : balance < 0 ? -1 : 0;
      hclk_edge.push_back(m);
      majority.push_back(majority_now);
      hclk_number++;

      if (h == 0) return 0;

      used = h - 1 >= loop_delay ? majority[h - 1 - loop_delay] : 0;
      integrator = saturate(integrator + longint'(integral) * used, 16);
      step = saturate(longint'(proportional) * used + integrator + jitter(h) - jitter(h - 1), 19);

      // step made here reaches the table address register at edge m+3
      if (h - 1 - loop_delay >= 0 && voting_cycles.exists(h - 1 - loop_delay)) begin
        counted = voting_cycles[h - 1 - loop_delay];
        for (k = 0; k < counted.size(); k++) begin
          latency = m + 3 - counted[k];
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
        voting_cycles.delete(h - 1 - loop_delay);
      end
      return step;
    endfunction

    // ONE ACTIVE CYCLE
    function void process_cycle(int m);
      int k;
      cycle_result result;
      longint position;
      longint next_base;
      longint step;
      int data_value;
      int edge_value;
      bit data_usable;
      bit edge_usable;
      bit slot_valid;
      bit decision;
      bit edge_decision;
      int tag;

      result = '{default: 0};
      result.base = base;
      result.slip = slip_pending;
      result.samples_valid = history.valid[m];
      if (slip_pending) slip_count++;
      cycle_count++;

      // taken slots
      result.taken = 0;
      for (k = 0; k < SLOTS; k++)
        if (base + k * period < 16 * SAMPLE) result.taken = k + 1;

      // interpolation, decisions and votes
      for (k = 0; k < result.taken; k++) begin
        position = base + k * period;
        data_value = interpolate(k, position, m, data_usable);
        edge_value = interpolate(SLOTS + k, position - (period >>> 1), m, edge_usable);
        slot_valid = data_usable && edge_usable;
        decision = data_value >= 0;
        edge_decision = edge_value >= 0;
        if (slot_valid) begin
          result.valid[k] = 1;
          result.decision[k] = decision;
          result.sample[8 * k +: 8] = data_value[7:0];
        end
        if (slot_valid && have_previous && previous_valid && decision != previous_decision) begin
          if (edge_decision == previous_decision) begin
            result.early[k] = 1;
            result.balance++;
          end else begin
            result.late[k] = 1;
            result.balance--;
          end
          result.voted = 1;
        end
        have_previous = 1;
        previous_valid = slot_valid;
        previous_decision = decision;
      end
      cycles[m] = result;
      if (cycles.exists(m - 2048)) cycles.delete(m - 2048);

      // loop step made at this edge, applied to the next cycle
      step = 0;
      if (history.hclk[m] && m >= start_cycle + 9) step = update_loop(m);

      // next base
      next_base = base + result.taken * period - 16 * SAMPLE + step;
      slip_pending = next_base < -8 * SAMPLE;
      if (slip_pending) next_base += period;
      base = sign_extend(next_base, 22);

      // record assembly
      tag = history.tag(m);
      if (tag == 0) begin
        partial.delete();
        partial.push_back(m);
      end else if (partial.size() == tag) begin
        partial.push_back(m);
      end else begin
        partial.delete();
      end
      if (partial.size() == 4) make_record();
    endfunction

    function void make_record();
      int j;
      int k;
      record_entry entry;
      cycle_result r;
      int s;
      entry.data = '0;
      for (j = 0; j < 4; j++) begin
        r = cycles[partial[j]];
        for (k = 0; k < SLOTS; k++) begin
          s = 4 * j + k;
          if (r.valid[k]) begin
            entry.data[s] = r.decision[k];
            entry.data[16 + s] = 1;
            entry.data[32 + 8 * s +: 8] = r.sample[8 * k +: 8];
            entry.data[160 + 2 * s] = r.early[k];
            entry.data[161 + 2 * s] = r.late[k];
          end
        end
        if (r.slip) entry.data[240] = 1;
        if (!r.samples_valid) entry.data[242] = 1;
      end
      entry.data[223:192] = 32'(cycles[partial[0]].base);
      entry.data[239:224] = 16'(record_count);
      entry.data[241] = history.realigned(partial[0]);
      entry.data[243] = record_count == 0;
      entry.first_cycle = partial[0];
      entry.number = record_count;
      entry.presentation_qclk = history.qclk_count[partial[0]] + record_delay + 5;
      records.push_back(entry);
      record_count++;
      partial.delete();
    endfunction

    // every cycle whose window is complete, up to the given edge
    function void advance(int last_edge);
      while (next_cycle < last_edge && next_cycle + 1 < history.edges()) begin
        process_cycle(next_cycle);
        next_cycle++;
      end
    endfunction
  endclass

  // COMPARISON
  function automatic string record_difference(logic [255:0] expected, logic [255:0] got);
    string text;
    text = "";
    for (int s = 15; s >= 0; s--) begin
      if (expected[160 + 2 * s +: 2] !== got[160 + 2 * s +: 2])
        text = $sformatf("vote slot %0d expected %b got %b (late, early)", s,
                         expected[160 + 2 * s +: 2], got[160 + 2 * s +: 2]);
      if (expected[32 + 8 * s +: 8] !== got[32 + 8 * s +: 8])
        text = $sformatf("sample slot %0d expected %0d got %0d", s,
                         $signed(expected[32 + 8 * s +: 8]), $signed(got[32 + 8 * s +: 8]));
      if (expected[s] !== got[s])
        text = $sformatf("decision slot %0d expected %0b got %0b", s, expected[s], got[s]);
      if (expected[16 + s] !== got[16 + s])
        text = $sformatf("valid slot %0d expected %0b got %0b", s, expected[16 + s], got[16 + s]);
    end
    if (text != "") return text;
    if (expected[223:192] !== got[223:192])
      return $sformatf("phase expected 0x%08h got 0x%08h", expected[223:192], got[223:192]);
    if (expected[239:224] !== got[239:224])
      return $sformatf("sequence expected %0d got %0d", expected[239:224], got[239:224]);
    if (expected[240] !== got[240]) return $sformatf("slip expected %0b got %0b", expected[240], got[240]);
    if (expected[241] !== got[241]) return $sformatf("realign expected %0b got %0b", expected[241], got[241]);
    if (expected[242] !== got[242]) return $sformatf("invalid expected %0b got %0b", expected[242], got[242]);
    if (expected[243] !== got[243]) return $sformatf("first expected %0b got %0b", expected[243], got[243]);
    if (got[255:244] !== 12'h000) return $sformatf("zero field got 0x%03h", got[255:244]);
    return "";
  endfunction

  // SERIAL SOURCE
  // PRBS-7 bits drawn as band-limited samples, or a positive triangle with injected dips.
  class serial_source;
    real unit_interval;      // sender UI in samples
    real start_time;
    real amplitude;
    int noise;
    bit triangle;
    int dip_start;           // global sample number of the first dip sample, -1 for none
    int dip_length;
    bit bits[$];
    bit [6:0] shift;
    int unsigned noise_state;

    function new();
      unit_interval = 4.0;
      start_time = -64.0;
      amplitude = 100.0;
      noise = 2;
      triangle = 0;
      dip_start = -1;
      dip_length = 0;
      shift = 7'h7f;
      noise_state = 32'h2545f491;
    endfunction
  endclass

  function automatic real source_level(serial_source source, int n);
    bit feedback;
    if (n < 0) return -1.0;
    while (source.bits.size() <= n) begin
      feedback = source.shift[6] ^ source.shift[5];
      source.shift = {source.shift[5:0], feedback};
      source.bits.push_back(feedback);
    end
    return source.bits[n] ? 1.0 : -1.0;
  endfunction

  function automatic int source_random(serial_source source);
    int unsigned state;
    state = source.noise_state;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    source.noise_state = state;
    return int'(state);
  endfunction

  // raised-cosine transitions half a UI wide, centred on the UI boundaries
  function automatic real source_waveform(serial_source source, real time_in_samples);
    real position;
    real fraction;
    real ramp;
    real level_from;
    real level_to;
    int n;
    position = (time_in_samples - source.start_time) / source.unit_interval;
    n = $rtoi($floor(position));
    fraction = position - n;
    if (fraction < 0.25) begin
      ramp = 0.5 - 0.5 * $cos(3.14159265358979 * (fraction + 0.25) / 0.5);
      level_from = source_level(source, n - 1);
      level_to = source_level(source, n);
    end else if (fraction > 0.75) begin
      ramp = 0.5 - 0.5 * $cos(3.14159265358979 * (fraction - 0.75) / 0.5);
      level_from = source_level(source, n);
      level_to = source_level(source, n + 1);
    end else begin
      ramp = 0.0;
      level_from = source_level(source, n);
      level_to = level_from;
    end
    return level_from + (level_to - level_from) * ramp;
  endfunction

  function automatic logic [127:0] source_samples(serial_source source, int cycle);
    logic [127:0] data;
    int value;
    int t;
    int phase;
    for (int i = 0; i < 16; i++) begin
      t = 16 * cycle + i;
      if (source.triangle) begin
        phase = t % 6;
        value = 20 + 30 * (phase <= 3 ? phase : 6 - phase);
        if (source.dip_start >= 0 && t >= source.dip_start && t < source.dip_start + source.dip_length)
          value = -80;
      end else begin
        value = $rtoi($floor(source.amplitude * source_waveform(source, real'(t)) + 0.5));
        if (source.noise > 0)
          value += (source_random(source) & 32'h7fffffff) % (2 * source.noise + 1) - source.noise;
      end
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      data[8 * i +: 8] = value[7:0];
    end
    return data;
  endfunction

  function automatic logic [127:0] source_junk(serial_source source);
    logic [127:0] data;
    data[31:0] = source_random(source);
    data[63:32] = source_random(source);
    data[95:64] = source_random(source);
    data[127:96] = source_random(source);
    return data;
  endfunction

  // TABLE CONTENTS
  // Cubic Lagrange taps for window[i-1..i+2], rounded to sum to 32. Each table leans one unit
  // towards tap 1 at its own eighth of the phases so that the interpolators can be told apart.
  function automatic void lagrange_taps(int table_index, int phase, output int taps [TAPS]);
    real mu;
    real weight [TAPS];
    int total;
    int largest;
    mu = phase / 64.0;
    weight[0] = -mu * (mu - 1.0) * (mu - 2.0) / 6.0;
    weight[1] = (mu + 1.0) * (mu - 1.0) * (mu - 2.0) / 2.0;
    weight[2] = -(mu + 1.0) * mu * (mu - 2.0) / 2.0;
    weight[3] = (mu + 1.0) * mu * (mu - 1.0) / 6.0;
    total = 0;
    largest = 0;
    for (int t = 0; t < TAPS; t++) begin
      taps[t] = $rtoi($floor(32.0 * weight[t] + 0.5));
      total += taps[t];
      if (taps[t] > taps[largest]) largest = t;
    end
    taps[largest] += 32 - total;
    if (phase % 8 == table_index) begin
      taps[1] += 1;
      taps[2] -= 1;
    end
  endfunction

  function automatic logic [27:0] pack_taps(int taps [TAPS]);
    logic [27:0] word;
    for (int t = 0; t < TAPS; t++) word[7 * t +: 7] = taps[t][6:0];
    return word;
  endfunction

endpackage
