// Tunduru-L1D reference model

package tunduru_l1d_model_pkg;

  typedef logic [41:0]  half_t;
  typedef logic [40:0]  line_t;
  typedef logic [511:0] beat_t;
  typedef logic [63:0]  mask_t;

  localparam int PMT_ENTRIES = 48;
  localparam int HIT_LATENCY = 6;
  localparam int PROBE_LATENCY = 5;
  localparam int L2_LATENCY = 4;

  // Merged-load rows per entry, the largest power of two not above 128 / PMT_ENTRIES
  function automatic int merge_rows(int entries);
    int rows;
    rows = 1;
    while (rows * 2 * entries <= 128)
      rows = rows * 2;
    return rows;
  endfunction

  localparam int MERGE_ROWS = merge_rows(PMT_ENTRIES);

  // A store acknowledgement waits at most 24 cycles plus one for each replay ahead (one per
  // merged-load row), and two to the port
  localparam int ACK_LIMIT = 24 + PMT_ENTRIES * MERGE_ROWS + 8;

  function automatic line_t line_of(half_t address);
    return address[41:1];
  endfunction

  function automatic logic [5:0] set_of(line_t line);
    return line[5:0];
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // L2 contents before any write, a fixed function of the address
  function automatic beat_t initial_data(half_t address);
    beat_t data;
    for (int i = 0; i < 8; i++)
      data[64*i +: 64] = mix64({22'd0, address} * 64'd8 + 64'(i));
    return data;
  endfunction

  function automatic beat_t merge_bytes(beat_t old_data, beat_t new_data, mask_t mask);
    beat_t result;
    for (int i = 0; i < 64; i++)
      result[8*i +: 8] = mask[i] ? new_data[8*i +: 8] : old_data[8*i +: 8];
    return result;
  endfunction

  // Byte index of the first difference, -1 when equal
  function automatic int first_difference(beat_t a, beat_t b);
    for (int i = 0; i < 64; i++)
      if (a[8*i +: 8] !== b[8*i +: 8])
        return i;
    return -1;
  endfunction

  // Deterministic generator, kept apart from $urandom so that reseeding cannot change a run
  class Rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed) | 64'd1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int n);
      longint unsigned value;
      if (n <= 1)
        return 0;
      value = next() >> 20;
      return int'(value % longint'(n));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction

    function mask_t mask();
      mask_t value;
      case (below(6))
        0: value = '1;
        1: value = 64'd1 << below(64);
        2: value = next() & next();
        default: value = next();
      endcase
      if (value == '0)
        value[below(64)] = 1'b1;
      return value;
    endfunction
  endclass

  // Versions of one half line in L2, each with the edge that created it
  class History;
    beat_t   data[$];
    longint  start[$];
  endclass

  class Request;
    bit          write;
    half_t       address;
    logic [7:0]  id;
    beat_t       wdata;
    mask_t       wmask;
    longint      accepted;
    int          number;
    int          min_version;
    Request      depends_on;
    bit          ambiguous;
    bit          expect_hit;
    bit          written;
    longint      written_at;
    int          version;
  endclass

  class Probe;
    line_t   line;
    longint  accepted;
    int      number;
    bit      could_hit;
    bit      expect_hit;
    bit      check_latency;
  endclass

  // A miss that the bench L2 owes two beats
  class Fill;
    logic [5:0]  id;
    line_t       line;
    beat_t       data[2];
    longint      ready[2];
    bit          sent[2];
    longint      accepted;
  endclass

  class Model;
    // L2 memory
    History      memory[half_t];

    // Requests owed a response, by id
    Request      outstanding[int];
    Request      write_throughs[$];
    Request      last_store[half_t];
    int          loads_waiting[line_t];
    int          request_sequence;

    // Probes owed an acknowledgement
    Probe        probes[$];
    int          probe_sequence;

    // Line state as far as the ports show it
    bit          possibly_valid[line_t];
    longint      last_miss[line_t];
    bit          certain[line_t];
    bit          candidate[line_t];
    bit          time_all_hits;
    bit          set_lines[int][line_t];

    // Misses whose fill beats are owed, and misses sent for each line
    int          beats_owed[int];
    int          misses_by_line[line_t];

    // Event counts
    longint      loads_accepted;
    longint      stores_accepted;
    longint      loads_answered;
    longint      stores_answered;
    longint      ambiguous_loads;
    longint      misses_sent;
    longint      stores_sent;
    longint      probes_accepted;
    longint      probes_answered;
    longint      beats_accepted;
    longint      expected_hits;
    longint      hits_on_time;
    longint      probes_timed;
    longint      probes_expected_hit;
    longint      probes_could_not_hit;

    string       errors[$];

    function new();
      request_sequence = 0;
      probe_sequence = 0;
      time_all_hits = 1'b0;
      clear_counts();
    endfunction

    function void clear_counts();
      loads_accepted = 0;
      stores_accepted = 0;
      loads_answered = 0;
      stores_answered = 0;
      ambiguous_loads = 0;
      misses_sent = 0;
      stores_sent = 0;
      probes_accepted = 0;
      probes_answered = 0;
      beats_accepted = 0;
      expected_hits = 0;
      hits_on_time = 0;
      probes_timed = 0;
      probes_expected_hit = 0;
      probes_could_not_hit = 0;
    endfunction

    function void fail(string message);
      errors.push_back(message);
    endfunction

    // Memory

    function History history(half_t address);
      if (!memory.exists(address)) begin
        History h = new();
        h.data.push_back(initial_data(address));
        h.start.push_back(-1);
        memory[address] = h;
      end
      return memory[address];
    endfunction

    function beat_t current(half_t address);
      History h = history(address);
      return h.data[h.data.size() - 1];
    endfunction

    // Index of the last version created before edge t
    function int version_before(half_t address, longint t);
      History h = history(address);
      for (int i = h.start.size() - 1; i > 0; i--)
        if (h.start[i] < t)
          return i;
      return 0;
    endfunction

    function int write_memory(longint t, half_t address, beat_t data, mask_t mask);
      History h = history(address);
      h.data.push_back(merge_bytes(h.data[h.data.size() - 1], data, mask));
      h.start.push_back(t);
      return h.data.size() - 1;
    endfunction

    // Other writers, after a probe's acknowledgement
    function void directory_write(longint t, half_t address, beat_t data);
      void'(write_memory(t, address, data, '1));
    endfunction

    // Line tracking

    function void forget_line(line_t line);
      certain[line] = 1'b0;
      candidate[line] = 1'b0;
    endfunction

    function void forget_all();
      certain.delete();
      candidate.delete();
      set_lines.delete();
    endfunction

    function bit is_certain(line_t line);
      return certain.exists(line) && certain[line];
    endfunction

    function bit is_possibly_valid(line_t line);
      return possibly_valid.exists(line) && possibly_valid[line];
    endfunction

    function bit probe_waiting(line_t line);
      foreach (probes[i])
        if (probes[i].line == line)
          return 1'b1;
      return 1'b0;
    endfunction

    function void raise_possibly_valid(line_t line);
      possibly_valid[line] = 1'b1;
      foreach (probes[i])
        if (probes[i].line == line)
          probes[i].could_hit = 1'b1;
    endfunction

    // A line known to be invalid holds no way of its set any more
    function void line_evicted(line_t line);
      int set_index;
      set_index = int'(set_of(line));
      forget_line(line);
      if (set_lines.exists(set_index))
        set_lines[set_index].delete(line);
    endfunction

    // Lines answered by a load with nothing invalidating them since are now installed
    function void settle();
      foreach (candidate[line])
        if (candidate[line])
          certain[line] = 1'b1;
      candidate.delete();
    endfunction

    // A new line in a set can evict a valid one only once the set has held more than four lines
    function void note_allocation(line_t line);
      int set_index;
      set_index = int'(set_of(line));
      set_lines[set_index][line] = 1'b1;
      if (set_lines[set_index].num() > 4) begin
        foreach (set_lines[set_index][other])
          if (other != line)
            forget_line(other);
      end
    endfunction

    // Requests

    function bit idle_for_hit();
      foreach (outstanding[id])
        if (!outstanding[id].expect_hit)
          return 1'b0;
      return probes.size() == 0;
    endfunction

    function int outstanding_count();
      return outstanding.num();
    endfunction

    function void accept_request(longint t, bit write, half_t address, logic [7:0] id,
                                 beat_t wdata, mask_t wmask, bit quiet);
      Request r;
      line_t line;
      line = line_of(address);
      if (outstanding.exists(int'(id)))
        fail($sformatf("bench issued id %0d twice", id));
      r = new();
      r.write = write;
      r.address = address;
      r.id = id;
      r.wdata = wdata;
      r.wmask = wmask;
      r.accepted = t;
      r.number = request_sequence++;
      r.min_version = version_before(address, t);
      r.depends_on = last_store.exists(address) ? last_store[address] : null;
      if (write) begin
        stores_accepted++;
        last_store[address] = r;
        write_throughs.push_back(r);
        forget_line(line);
      end else begin
        loads_accepted++;
        r.ambiguous = loads_waiting.exists(line) && loads_waiting[line] > 0;
        if (r.ambiguous)
          ambiguous_loads++;
        loads_waiting[line] = (loads_waiting.exists(line) ? loads_waiting[line] : 0) + 1;
        r.expect_hit = quiet && is_certain(line) && (idle_for_hit() || time_all_hits);
        if (r.expect_hit)
          expected_hits++;
        if (!is_certain(line)) begin
          note_allocation(line);
          if (!probe_waiting(line))
            candidate[line] = 1'b1;
        end
      end
      outstanding[int'(id)] = r;
    endfunction

    function void response(longint t, logic [7:0] id, bit store, beat_t data);
      Request r;
      History h;
      int low;
      int high;
      int match;
      if (!outstanding.exists(int'(id))) begin
        fail($sformatf("response id %0d store %0d at edge %0d: no request with this id is owed a response", id, store, t));
        return;
      end
      r = outstanding[int'(id)];
      outstanding.delete(int'(id));
      if (store != r.write) begin
        fail($sformatf("response id %0d at edge %0d: rsp_store %0d but the request was a %s", id, t, store,
                       r.write ? "store" : "load"));
        return;
      end
      if (t < r.accepted + HIT_LATENCY)
        fail($sformatf("response id %0d at edge %0d, earlier than edge %0d (6 cycles after acceptance)", id, t, r.accepted + HIT_LATENCY));
      if (r.write) begin
        stores_answered++;
        if (!r.written || r.written_at >= t)
          fail($sformatf("store id %0d address %h acknowledged at edge %0d before L2 accepted its write-through",
                         id, r.address, t));
        else if (t > r.written_at + ACK_LIMIT)
          fail($sformatf("store id %0d address %h acknowledged at edge %0d, more than %0d cycles after L2 accepted its write-through at edge %0d",
                         id, r.address, t, ACK_LIMIT, r.written_at));
        return;
      end
      loads_answered++;
      loads_waiting[line_of(r.address)]--;
      if (r.expect_hit) begin
        if (t == r.accepted + HIT_LATENCY)
          hits_on_time++;
        else
          fail($sformatf("load id %0d address %h to a valid line, uncontended, accepted at edge %0d answered at edge %0d, expected edge %0d",
                         id, r.address, r.accepted, t, r.accepted + HIT_LATENCY));
      end
      h = history(r.address);
      low = r.min_version;
      if (r.depends_on != null) begin
        if (!r.depends_on.written) begin
          fail($sformatf("load id %0d address %h answered at edge %0d before the write-through of the store (id %0d, accepted at edge %0d) that preceded it",
                         id, r.address, t, r.depends_on.id, r.depends_on.accepted));
          return;
        end
        if (r.depends_on.version > low)
          low = r.depends_on.version;
      end
      high = version_before(r.address, t);
      match = -1;
      for (int v = high; v >= low; v--)
        if (h.data[v] === data) begin
          match = v;
          break;
        end
      if (match < 0) begin
        int oldest;
        oldest = -1;
        for (int v = low - 1; v >= 0; v--)
          if (h.data[v] === data) begin
            oldest = v;
            break;
          end
        fail($sformatf("load id %0d address %h accepted at edge %0d answered at edge %0d: data matches no L2 version %0d..%0d (%s), first byte differing from the latest is %0d",
                       id, r.address, r.accepted, t, low, high,
                       oldest >= 0 ? $sformatf("it equals older version %0d, created at edge %0d", oldest, h.start[oldest])
                                   : "nor any older one",
                       first_difference(data, h.data[high])));
      end
    endfunction

    // L2 request link; returns 1 for a miss that L2 must fill
    function bit l2_request(longint t, bit write, half_t address, logic [5:0] id, beat_t wdata, mask_t wmask);
      line_t line;
      line = line_of(address);
      if (write) begin
        Request r;
        stores_sent++;
        if (write_throughs.size() == 0) begin
          fail($sformatf("write-through at edge %0d to %h with no accepted store waiting for one", t, address));
          return 1'b0;
        end
        r = write_throughs.pop_front();
        if (t < r.accepted + L2_LATENCY)
          fail($sformatf("write-through at edge %0d of the store accepted at edge %0d, earlier than 4 cycles", t, r.accepted));
        if (address !== r.address || wmask !== r.wmask || id !== 6'd0 ||
            merge_bytes('0, wdata, wmask) !== merge_bytes('0, r.wdata, r.wmask))
          fail($sformatf("write-through at edge %0d: address %h mask %h id %0d, expected the next store in acceptance order, id %0d address %h mask %h%s",
                         t, address, wmask, id, r.id, r.address, r.wmask,
                         first_difference(merge_bytes('0, wdata, wmask), merge_bytes('0, r.wdata, r.wmask)) >= 0 ? " (data differs)" : ""));
        r.written = 1'b1;
        r.written_at = t;
        r.version = write_memory(t, r.address, r.wdata, r.wmask);
        possibly_valid[line_of(r.address)] = 1'b0;
        return 1'b0;
      end
      misses_sent++;
      if (int'(id) >= PMT_ENTRIES)
        fail($sformatf("miss at edge %0d to %h carries id %0d, beyond the %0d entries", t, address, id, PMT_ENTRIES));
      else if (beats_owed.exists(int'(id)) && beats_owed[int'(id)] > 0)
        fail($sformatf("miss at edge %0d to %h reuses id %0d while %0d of its fill beats are still owed",
                       t, address, id, beats_owed[int'(id)]));
      if (!(loads_waiting.exists(line) && loads_waiting[line] > 0))
        fail($sformatf("miss at edge %0d to line %h (id %0d) with no load to that line waiting", t, line, id));
      else begin
        bit early_enough;
        bit half_waiting;
        early_enough = 1'b0;
        half_waiting = 1'b0;
        foreach (outstanding[i])
          if (!outstanding[i].write && line_of(outstanding[i].address) == line) begin
            if (outstanding[i].accepted <= t - L2_LATENCY)
              early_enough = 1'b1;
            if (outstanding[i].address == address)
              half_waiting = 1'b1;
          end
        if (!early_enough)
          fail($sformatf("miss at edge %0d to line %h, less than 4 cycles after the first waiting load to it was accepted", t, line));
        if (!half_waiting)
          fail($sformatf("miss at edge %0d to %h: bit 6 names a half that no waiting load asked for", t, address));
      end
      beats_owed[int'(id)] = 2;
      misses_by_line[line] = misses_for(line) + 1;
      last_miss[line] = t;
      raise_possibly_valid(line);
      return 1'b1;
    endfunction

    function void fill_beat(longint t, logic [5:0] id);
      beats_accepted++;
      if (!beats_owed.exists(int'(id)) || beats_owed[int'(id)] == 0)
        fail($sformatf("bench L2 sent a beat for id %0d at edge %0d that was not owed", id, t));
      else
        beats_owed[int'(id)]--;
    endfunction

    // Probes

    function void accept_probe(longint t, line_t line, bit check_latency);
      Probe p = new();
      p.line = line;
      p.accepted = t;
      p.number = probe_sequence++;
      p.could_hit = is_possibly_valid(line);
      p.expect_hit = is_certain(line) && !probe_waiting(line);
      p.check_latency = check_latency;
      probes_accepted++;
      probes.push_back(p);
      forget_line(line);
    endfunction

    function Probe probe_acknowledge(longint t, bit hit);
      Probe p;
      probes_answered++;
      if (probes.size() == 0) begin
        fail($sformatf("probe acknowledgement at edge %0d with no probe waiting", t));
        return null;
      end
      p = probes.pop_front();
      if (hit && !p.could_hit)
        fail($sformatf("probe %0d to line %h accepted at edge %0d acknowledged at edge %0d with hit 1, but the line could not be in the cache",
                       p.number, p.line, p.accepted, t));
      if (!hit && p.expect_hit)
        fail($sformatf("probe %0d to line %h accepted at edge %0d acknowledged at edge %0d with hit 0, but the line was certainly valid",
                       p.number, p.line, p.accepted, t));
      if (p.check_latency)
        probes_timed++;
      if (p.expect_hit)
        probes_expected_hit++;
      if (!p.could_hit)
        probes_could_not_hit++;
      if (p.check_latency && t > p.accepted + PROBE_LATENCY)
        fail($sformatf("probe %0d to line %h accepted at edge %0d, uncontended, acknowledged at edge %0d, later than edge %0d",
                       p.number, p.line, p.accepted, t, p.accepted + PROBE_LATENCY));
      if (!(last_miss.exists(p.line) && last_miss[p.line] >= p.accepted))
        possibly_valid[p.line] = 1'b0;
      return p;
    endfunction

    // Resets and MBIST

    // Everything owed by the core is abandoned once a core reset has acted
    function void core_reset_done();
      outstanding.delete();
      write_throughs.delete();
      last_store.delete();
      loads_waiting.delete();
      possibly_valid.delete();
      forget_all();
    endfunction

    // Power-on also resets the probe unit and the fill-owed flags, and L2 forgets its fills
    function void power_on_done();
      core_reset_done();
      probes.delete();
      beats_owed.delete();
      clear_counts();
    endfunction

    function int misses_for(line_t line);
      return misses_by_line.exists(line) ? misses_by_line[line] : 0;
    endfunction

    function void cache_cleared();
      possibly_valid.delete();
      forget_all();
    endfunction

    function int owed_beats();
      int total;
      total = 0;
      foreach (beats_owed[id])
        total += beats_owed[id];
      return total;
    endfunction

    // Bounds on the load hit counter, given that merges are not visible at the ports
    function longint hits_most();
      return loads_answered - misses_sent;
    endfunction

    function longint hits_least();
      return loads_answered - misses_sent - ambiguous_loads;
    endfunction
  endclass

endpackage
