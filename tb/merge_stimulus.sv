package merge_stimulus_pkg;

  import merge_model_pkg::*;

  // RANDOM NUMBERS
  // Own generator, so that both simulators draw the same workload from a seed.
  class prng;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function byte_t value();
      return byte_t'(next() >> 24);
    endfunction
  endclass

  // RECORD SHAPES
  class shape;
    int records_min = 0;
    int records_max = 40;
    int short_key_percent = 15;            // 1 to 7 bytes
    int long_key_percent = 10;             // up to 255 bytes
    int tie_percent = 40;                  // key from a shared 8-byte prefix
    int ones_percent = 10;                 // key begins with eight 0xFF bytes
    int long_value_percent = 4;            // 1,100 to 4,000 bytes
    int value_max = 40;
    int sorted_percent = 90;
  endclass

  class generator;
    prng rng;
    bit internal_key;
    bytes_t prefixes[$];
    bytes_t stems[$];
    bytes_t keys[$];

    function new(prng rng);
      this.rng = rng;
      internal_key = 0;
      new_key_space();
    endfunction

    // A few shared prefixes and long stems make prefix ties and long ties
    function void new_key_space();
      bytes_t word;
      prefixes.delete();
      stems.delete();
      repeat (3) begin
        word = {};
        repeat (8)
          word.push_back(rng.chance(30) ? 8'h00 : rng.value());
        prefixes.push_back(word);
      end
      repeat (3) begin
        word = {};
        repeat (rng.range(1, 200))
          word.push_back(rng.chance(50) ? 8'h41 : rng.value());
        stems.push_back(word);
      end
    endfunction

    function bytes_t random_bytes(int count, bit small_alphabet);
      bytes_t result;
      repeat (count) begin
        if (small_alphabet)
          result.push_back(rng.chance(50) ? 8'h00 : 8'h41);
        else
          result.push_back(rng.value());
      end
      return result;
    endfunction

    function bytes_t make_key(shape s);
      bytes_t key;
      int pick;
      int limit;
      int count;
      pick = rng.range(0, 99);
      if (pick < s.short_key_percent) begin
        count = rng.range(1, 7);
        key = random_bytes(count, rng.chance(60));
      end else if (pick < s.short_key_percent + s.ones_percent) begin
        repeat (8)
          key.push_back(8'hff);
        if (rng.chance(70)) begin
          count = rng.range(0, 24);
          key = {key, random_bytes(count, rng.chance(50))};
        end else if (rng.chance(50)) begin
          void'(key.pop_back());
        end
      end else if (pick < s.short_key_percent + s.ones_percent + s.tie_percent) begin
        key = prefixes[rng.range(0, prefixes.size() - 1)];
        if (rng.chance(60))
          key = {key, stems[rng.range(0, stems.size() - 1)]};
        count = rng.range(0, 6);
        key = {key, random_bytes(count, rng.chance(50))};
      end else if (pick < s.short_key_percent + s.ones_percent + s.tie_percent + s.long_key_percent) begin
        key = random_bytes(rng.range(100, 255), 0);
      end else begin
        key = random_bytes(rng.range(8, 24), 0);
      end
      limit = internal_key ? 16 : 1;
      while (key.size() < limit)
        key.push_back(rng.value());
      while (key.size() > 255)
        void'(key.pop_back());
      return key;
    endfunction

    function int make_value_length(shape s);
      if (rng.chance(s.long_value_percent))
        return rng.range(1100, 4000);
      if (rng.chance(20))
        return 0;
      return rng.range(0, s.value_max);
    endfunction

    // Insertion sort by the model's order; runs are short
    function void sort_keys();
      bytes_t moving;
      int j;
      for (int i = 1; i < keys.size(); i++) begin
        moving = keys[i];
        j = i - 1;
        while (j >= 0 && compare_keys(moving, keys[j], internal_key) < 0) begin
          keys[j + 1] = keys[j];
          j--;
        end
        keys[j + 1] = moving;
      end
    endfunction

    function void append_record(run_input run, bytes_t key, int value_length);
      run.data.push_back(byte_t'(key.size()));
      run.data.push_back(byte_t'(value_length));
      run.data.push_back(byte_t'(value_length >> 8));
      foreach (key[i])
        run.data.push_back(key[i]);
      repeat (value_length)
        run.data.push_back(rng.value());
    endfunction

    function run_input empty_run();
      run_input run;
      run = new();
      return run;
    endfunction

    function void close_run(run_input run);
      run.length = run.data.size();
      run.present = run.length > 0;
    endfunction

    function run_input random_run(shape s);
      run_input run;
      int count;
      run = new();
      count = rng.range(s.records_min, s.records_max);
      keys.delete();
      repeat (count)
        keys.push_back(make_key(s));
      if (rng.chance(s.sorted_percent))
        sort_keys();
      foreach (keys[i])
        append_record(run, keys[i], make_value_length(s));
      close_run(run);
      return run;
    endfunction

    // Offsets at which the run's records start
    function void record_starts(run_input run, ref int starts[$]);
      int position;
      starts.delete();
      position = 0;
      while (position + 3 <= run.data.size()) begin
        starts.push_back(position);
        position += 3 + run.data[position] + (run.data[position + 1] | (run.data[position + 2] << 8));
      end
    endfunction

    // RUN ERRORS
    // One of: cut header, cut key, cut value, key length 0, error beat, or an
    // end exactly on a record boundary, which is not an error.
    function void damage(run_input run);
      int starts[$];
      int index;
      int start;
      int key_length;
      int value_length;
      record_starts(run, starts);
      if (starts.size() == 0)
        return;
      index = rng.range(0, starts.size() - 1);
      start = starts[index];
      key_length = run.data[start];
      value_length = run.data[start + 1] | (run.data[start + 2] << 8);
      case (rng.range(0, 5))
        0: run.length = start + rng.range(1, 2);
        1: run.length = start + 3 + rng.range(0, key_length - 1);
        2: if (value_length > 0)
             run.length = start + 3 + key_length + rng.range(0, value_length - 1);
           else
             run.data[start] = 8'h00;
        3: run.data[start] = 8'h00;
        4: run.error_beat = rng.range(0, (run.length - 1) / 32);
        default: run.length = start;
      endcase
      run.present = run.length > 0;
    endfunction

    // SUSTAINED WORKLOAD
    // Sorted runs whose records follow each other in streaks of 1 to 48
    // records from one run. Every record is 4 to 24 bytes long and carries
    // a distinct 8-byte prefix, because the first two key bytes count the record.
    function void streak_runs(int ways, int records, ref run_input runs[$]);
      bytes_t key;
      int way;
      int streak;
      int total;
      runs.delete();
      for (int w = 0; w < ways; w++)
        runs.push_back(empty_run());
      way = 0;
      streak = 0;
      for (int index = 0; index < records; index++) begin
        if (streak == 0) begin
          way = rng.range(0, ways - 1);
          streak = rng.range(1, 48);
        end
        streak--;
        total = rng.range(5, 24);
        key = {};
        key.push_back(byte_t'(index >> 8));
        // A one-byte key stays distinct where no other key has a zero second byte
        if ((index & 255) == 0 && rng.chance(50))
          total = 4;
        else
          key.push_back(byte_t'(index));
        key = {key, random_bytes(rng.range(0, total - 3 - key.size()), 0)};
        append_record(runs[way], key, total - 3 - key.size());
      end
      foreach (runs[w])
        close_run(runs[w]);
    endfunction

    // LONG TIES IN ONE TIER
    // The listed ways share an 8-byte prefix and a long stem, so that every
    // compare between them goes to the tie resolver. The first way gets long
    // values, so the assembler streams from its tier while the others tie.
    function void tier_tie_runs(int ways, int streamer, int tie_a, int tie_b, int records, ref run_input runs[$]);
      bytes_t head;
      bytes_t key;
      int targets[3];
      int way;
      runs.delete();
      for (int w = 0; w < ways; w++)
        runs.push_back(empty_run());
      head = random_bytes(8, 0);
      head = {head, random_bytes(rng.range(100, 150), 0)};
      targets = '{streamer, tie_a, tie_b};
      for (int index = 0; index < records; index++) begin
        way = targets[index % 3];
        key = head;
        key.push_back(byte_t'(index >> 8));
        key.push_back(byte_t'(index));
        key = {key, random_bytes(rng.range(0, 20), 0)};
        if (way == streamer)
          append_record(runs[way], key, rng.range(1100, 2000));
        else
          append_record(runs[way], key, rng.range(0, 30));
        // Equal keys in both tying ways; the lower way goes first
        if (way == tie_a && rng.chance(40))
          append_record(runs[tie_b], key, rng.range(0, 30));
      end
      foreach (runs[w])
        close_run(runs[w]);
    endfunction

    // A 700-byte winner at bytes 200 to 900 of its run, followed by a
    // 200-byte key that ties with another run's key for 150 bytes. The tie
    // reads reach byte 1,024 of the run, which is in a refilled quarter.
    function void refill_tie_runs(int ways, int first, int second, ref run_input runs[$]);
      bytes_t base;
      bytes_t key;
      bytes_t other;
      runs.delete();
      for (int w = 0; w < ways; w++)
        runs.push_back(empty_run());
      base = random_bytes(150, 0);
      base[0] = 8'h40;

      key = {8'h10};
      key = {key, random_bytes(20, 0)};
      append_record(runs[first], key, 200 - 3 - key.size());
      key = {8'h20};
      key = {key, random_bytes(30, 0)};
      append_record(runs[first], key, 700 - 3 - key.size());
      key = {base, random_bytes(50, 0)};
      key[150] = 8'h80;
      append_record(runs[first], key, 24);
      key = {base, random_bytes(50, 0)};
      key[150] = 8'h88;
      append_record(runs[first], key, 40);

      other = {base, random_bytes(50, 0)};
      other[150] = 8'h7f;
      append_record(runs[second], other, 10);
      other = {base, random_bytes(60, 0)};
      other[150] = 8'h90;
      append_record(runs[second], other, 10);
      foreach (runs[w])
        close_run(runs[w]);
    endfunction

    // Keys of 8 to 12 bytes that share their first six, so that the order of records rests on
    // key bytes 6 and 7, the last two bytes of the prefix
    function void near_prefix_runs(int ways, int records_min, int records_max, ref run_input runs[$]);
      bytes_t head;
      bytes_t key;
      head = random_bytes(6, 0);
      runs.delete();
      for (int w = 0; w < ways; w++) begin
        runs.push_back(empty_run());
        keys.delete();
        repeat (rng.range(records_min, records_max)) begin
          key = {head, random_bytes(rng.range(2, 6), 0)};
          keys.push_back(key);
        end
        sort_keys();
        foreach (keys[i])
          append_record(runs[w], keys[i], rng.range(0, 8));
        close_run(runs[w]);
      end
    endfunction

    // Keys of 249 to 255 bytes on one 248-byte stem, so that a tie reads every chunk of both keys.
    // Some keys are equal in several runs, which keep run order.
    function void full_length_tie_runs(int ways, ref run_input runs[$]);
      bytes_t stem;
      bytes_t key;
      bytes_t shared[$];
      stem = random_bytes(248, 0);
      repeat (4)
        shared.push_back({stem, random_bytes(rng.range(1, 7), 1)});
      runs.delete();
      for (int w = 0; w < ways; w++) begin
        runs.push_back(empty_run());
        if (rng.chance(25))
          continue;
        keys.delete();
        repeat (rng.range(1, 5)) begin
          if (rng.chance(50))
            key = shared[rng.range(0, shared.size() - 1)];
          else
            key = {stem, random_bytes(rng.range(1, 7), 1)};
          keys.push_back(key);
        end
        sort_keys();
        foreach (keys[i])
          append_record(runs[w], keys[i], rng.range(0, 20));
        close_run(runs[w]);
      end
    endfunction

    // Keys of 16 to 40 bytes whose user parts repeat across runs with
    // different 8-byte trailers, so that raw and internal order differ
    function void trailer_runs(int ways, int live, ref run_input runs[$]);
      bytes_t users[$];
      bytes_t user;
      bytes_t key;
      bit saved;
      saved = internal_key;
      internal_key = 1;
      user = random_bytes(8, 0);
      repeat (6)
        users.push_back({user, random_bytes(rng.range(0, 24), 1)});
      runs.delete();
      for (int w = 0; w < ways; w++) begin
        runs.push_back(empty_run());
        if (w >= live)
          continue;
        keys.delete();
        repeat (rng.range(4, 16)) begin
          key = users[rng.range(0, users.size() - 1)];
          key = {key, random_bytes(8, 0)};
          keys.push_back(key);
        end
        sort_keys();
        foreach (keys[i])
          append_record(runs[w], keys[i], rng.range(0, 30));
        close_run(runs[w]);
      end
      internal_key = saved;
    endfunction

    // Keys that begin with eight 0xFF bytes, in runs that end at different
    // times, some of them absent
    function void ones_runs(int ways, ref run_input runs[$]);
      shape s;
      s = new();
      s.short_key_percent = 5;
      s.ones_percent = 80;
      s.tie_percent = 5;
      s.long_key_percent = 5;
      s.records_max = 30;
      runs.delete();
      for (int w = 0; w < ways; w++) begin
        if (rng.chance(20)) begin
          runs.push_back(empty_run());
        end else begin
          s.records_max = rng.range(1, 30);
          runs.push_back(random_run(s));
        end
      end
    endfunction
  endclass

endpackage
