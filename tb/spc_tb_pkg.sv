`timescale 1ns / 1ps

package spc_tb_pkg;

  typedef logic [127:0] word_t;

  localparam int ROWS = 4;
  localparam int WORDS = 4;
  localparam int DATA_DRIVES_MAX = 5;
  localparam int DRIVES = 7;
  localparam int DRIVE_P = 5;
  localparam int DRIVE_Q = 6;
  localparam int ADJUSTER = 4;
  localparam int RECORD_WORDS = 225;
  localparam int IMAGE_WORDS = 112;

  // static methods: Verilator inlines package functions at every call
  class evenodd;
    static function int diagonal(int row, int drive);
      return (row + drive) % 5;
    endfunction

    static function int symbol_bit(int row, int drive);
      return drive * ROWS + row;
    endfunction

    static function bit [19:0] symbol_mask(int row, int drive);
      bit [19:0] mask;
      mask = '0;
      mask[drive * ROWS + row] = 1'b1;
      return mask;
    endfunction

    static function bit [19:0] full_mask(int data_drives);
      bit [19:0] mask;
      mask = '0;
      for (int index = 0; index < data_drives * ROWS; index++) mask[index] = 1'b1;
      return mask;
    endfunction

    // rows written by a symbol set
    static function bit [3:0] mask_rows(bit [19:0] mask);
      bit [3:0] rows;
      rows = '0;
      for (int index = 0; index < 20; index++)
        if (mask[index]) rows[index % ROWS] = 1'b1;
      return rows;
    endfunction

    static function bit [4:0] mask_diagonals(bit [19:0] mask);
      bit [4:0] diagonals;
      diagonals = '0;
      for (int index = 0; index < 20; index++)
        if (mask[index]) diagonals[(index % ROWS + index / ROWS) % 5] = 1'b1;
      return diagonals;
    endfunction

    // Q rows that a symbol set changes: its diagonals, or all four with the adjuster
    static function bit [3:0] mask_q_rows(bit [19:0] mask);
      bit [4:0] diagonals;
      diagonals = mask_diagonals(mask);
      if (diagonals[ADJUSTER]) return 4'hf;
      return diagonals[3:0];
    endfunction
  endclass

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    // xorshift64*
    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function word_t word();
      return {next(), next()};
    endfunction
  endclass

  class stripe_image;
    word_t words [DRIVES][ROWS][WORDS];

    function new();
      foreach (words[drive, row, word]) words[drive][row][word] = '0;
    endfunction

    function stripe_image copy();
      stripe_image result;
      result = new();
      result.words = words;
      return result;
    endfunction

    // EVENODD p = 5: P row r, diagonal sums D_k, Q row i = D_i ^ D_4
    function void encode(int data_drives);
      word_t sums [5][WORDS];
      int index;
      foreach (sums[index, word]) sums[index][word] = '0;
      for (int drive = data_drives; drive < DATA_DRIVES_MAX; drive++)
        for (int row = 0; row < ROWS; row++)
          for (int word = 0; word < WORDS; word++)
            words[drive][row][word] = '0;
      for (int row = 0; row < ROWS; row++)
        for (int word = 0; word < WORDS; word++) begin
          words[DRIVE_P][row][word] = '0;
          for (int drive = 0; drive < data_drives; drive++) begin
            index = evenodd::diagonal(row, drive);
            words[DRIVE_P][row][word] ^= words[drive][row][word];
            sums[index][word] ^= words[drive][row][word];
          end
        end
      for (int row = 0; row < ROWS; row++)
        for (int word = 0; word < WORDS; word++)
          words[DRIVE_Q][row][word] = sums[row][word] ^ sums[ADJUSTER][word];
    endfunction

    // one loop of 112 words: Verilator does not unroll it, and GCC compiles a whole-array compare slowly
    function bit same(stripe_image other);
      for (int index = 0; index < DRIVES * ROWS * WORDS; index++)
        if (words[index / (ROWS * WORDS)][(index / WORDS) % ROWS][index % WORDS] !=
            other.words[index / (ROWS * WORDS)][(index / WORDS) % ROWS][index % WORDS])
          return 0;
      return 1;
    endfunction

    function bit consistent(int data_drives);
      stripe_image check;
      check = copy();
      check.encode(data_drives);
      return same(check);
    endfunction
  endclass

  class vector_record;
    int index;
    bit [19:0] mask;
    int data_drives;
    bit [31:0] stripe;
    stripe_image old_image;
    stripe_image new_image;

    function new();
      old_image = new();
      new_image = new();
    endfunction
  endclass

  class update_state;
    int id;
    string name;
    bit [31:0] stripe;
    bit full;
    int data_drives;
    bit [19:0] mask;
    word_t new_data [DATA_DRIVES_MAX][ROWS][WORDS];
    word_t old_data [DATA_DRIVES_MAX][ROWS][WORDS];
    word_t expected [2][ROWS][WORDS];
    bit [3:0] p_rows;
    bit [3:0] q_rows;
    bit [3:0] p_sent;
    bit [3:0] q_sent;
    vector_record record;
    bit [19:0] accepted;
    bit opened;
    int beats_accepted;
    bit closed;
    bit input_done;
    bit finished;
    int deltas_pending;
    bit hold_deltas;
    bit send_deltas;
    bit expect_error;
    bit forbid_egress;
    bit shuffle_deltas;
    int delta_order;
    int max_rows;
    longint first_accept_cycle;
    longint close_cycle;
    longint input_done_cycle;
    longint finish_cycle;

    function new(int id_value, bit [31:0] stripe_value, bit full_value, int data_drives_value, bit [19:0] mask_value);
      id = id_value;
      stripe = stripe_value;
      full = full_value;
      data_drives = data_drives_value;
      mask = mask_value;
      p_rows = full ? 4'hf : evenodd::mask_rows(mask_value);
      q_rows = full ? 4'hf : evenodd::mask_q_rows(mask_value);
      p_sent = '0;
      q_sent = '0;
      accepted = '0;
      record = null;
      opened = 0;
      closed = 0;
      input_done = 0;
      finished = 0;
      deltas_pending = 0;
      hold_deltas = 0;
      send_deltas = 1;
      expect_error = 0;
      forbid_egress = 0;
      shuffle_deltas = 1;
      delta_order = 0;
      max_rows = -1;
      first_accept_cycle = -1;
      close_cycle = -1;
      input_done_cycle = -1;
      finish_cycle = -1;
      foreach (new_data[drive, row, word]) new_data[drive][row][word] = '0;
      foreach (old_data[drive, row, word]) old_data[drive][row][word] = '0;
      foreach (expected[kind, row, word]) expected[kind][row][word] = '0;
    endfunction

    function bit all_sent();
      return (p_sent == p_rows) && (q_sent == q_rows);
    endfunction
  endclass

  class host_burst;
    update_state owner;
    bit [31:0] stripe;
    int drive;
    int row;
    int nsym;
    bit full;
    bit close;
    bit [15:0] last_flags;
    int gap_before;
    // beat before which hi_valid stays low until the test sets this back to -1
    int hold_before_beat;
    int group;
    // core cycle at which the first beat was taken
    longint header_cycle;
    word_t beats [16];

    function new();
      owner = null;
      full = 0;
      close = 0;
      group = -1;
      header_cycle = -1;
      gap_before = 0;
      hold_before_beat = -1;
      last_flags = '0;
      foreach (beats[index]) beats[index] = '0;
    endfunction

    function int beat_count();
      return 4 * (nsym + 1);
    endfunction

    function void default_last();
      last_flags = '0;
      last_flags[beat_count() - 1] = 1'b1;
    endfunction
  endclass

  class drive_burst;
    update_state owner;
    bit [31:0] stripe;
    int drive;
    int row;
    int nsym;
    bit [15:0] last_flags;
    int gap_before;
    word_t beats [16];

    function new();
      owner = null;
      gap_before = 0;
      last_flags = '0;
      foreach (beats[index]) beats[index] = '0;
    endfunction

    function int beat_count();
      return 4 * (nsym + 1);
    endfunction

    function void default_last();
      last_flags = '0;
      last_flags[beat_count() - 1] = 1'b1;
    endfunction
  endclass


  // fisher-yates shuffle
  class random_order #(type T = host_burst);
    static function void shuffle(random_source rng, ref T items [$]);
      T swap;
      int other;
      for (int index = items.size() - 1; index > 0; index--) begin
        other = rng.below(index + 1);
        swap = items[index];
        items[index] = items[other];
        items[other] = swap;
      end
    endfunction
  endclass

  typedef host_burst host_list[$];
  typedef drive_burst drive_list[$];
  typedef vector_record record_list[$];
  typedef update_state update_list[$];

  // burst plans
  localparam int PLAN_DRIVE_MAJOR = 0;
  localparam int PLAN_ROW_MAJOR = 1;
  localparam int PLAN_ADJUSTER_LAST = 2;
  localparam int PLAN_ADJUSTER_FIRST = 3;
  localparam int PLAN_SHUFFLED = 4;
  localparam int PLAN_WHOLE_DRIVES = 5;
  localparam int PLAN_SINGLE = 6;

  // delta orders
  localparam int DELTAS_RANDOM = 0;
  localparam int DELTAS_DATA_FIRST = 1;
  localparam int DELTAS_PARITY_FIRST = 2;

  // scoreboard, drive contents and burst planning; a class so that Verilator keeps one copy of each method
  class bench_model;
    random_source rng;
    longint cycle;
    string errors [$];
    update_state active [$];
    stripe_image drives [bit [31:0]];
    drive_burst drive_queue [$];
    int next_update_id;
    longint updates_finished;

    function new(random_source source);
      rng = source;
      cycle = 0;
      next_update_id = 0;
      updates_finished = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function stripe_image drive_image(bit [31:0] stripe);
      if (!drives.exists(stripe)) drives[stripe] = new();
      return drives[stripe];
    endfunction

    function void load_drive_image(bit [31:0] stripe, stripe_image image);
      drives[stripe] = image.copy();
    endfunction

    function bit consistent(bit [31:0] stripe, int data_drives);
      return drive_image(stripe).consistent(data_drives);
    endfunction

    function record_list parse_records(word_t words [$], int count, int data_drives, string path);
      record_list result;
      vector_record record;
      int base;
      for (int index = 0; index < count; index++) begin
        base = index * RECORD_WORDS;
        if (base + RECORD_WORDS > words.size()) begin
          error($sformatf("%s holds fewer than %0d records", path, count));
          return result;
        end
        record = new();
        record.index = index;
        record.mask = words[base][19:0];
        record.data_drives = int'(words[base][35:32]);
        record.stripe = words[base][127:96];
        if (record.data_drives != data_drives) begin
          error($sformatf("%s record %0d gives DATA_DRIVES %0d, expected %0d", path, index, record.data_drives, data_drives));
          return result;
        end
        for (int drive = 0; drive < DRIVES; drive++)
          for (int row = 0; row < ROWS; row++)
            for (int word = 0; word < WORDS; word++) begin
              record.old_image.words[drive][row][word] = words[base + 1 + (drive * ROWS + row) * WORDS + word];
              record.new_image.words[drive][row][word] = words[base + 1 + IMAGE_WORDS + (drive * ROWS + row) * WORDS + word];
            end
        check_record(record, path);
        result.push_back(record);
      end
      return result;
    endfunction

    // the model's vectors must agree with the bench's own EVENODD reference
    function void check_record(vector_record record, string path);
      stripe_image check;
      check = record.new_image.copy();
      check.encode(record.data_drives);
      if (!check.same(record.new_image))
        error($sformatf("%s record %0d: new image differs from the bench reference", path, record.index));
      if (!record.old_image.consistent(record.data_drives))
        error($sformatf("%s record %0d: old image is not a valid EVENODD stripe", path, record.index));
      for (int index = 0; index < 20; index++)
        if (!record.mask[index])
          for (int word = 0; word < WORDS; word++)
            if (record.new_image.words[index / ROWS][index % ROWS][word] != record.old_image.words[index / ROWS][index % ROWS][word])
              error($sformatf("%s record %0d: unchanged symbol %0d differs", path, record.index, index));
    endfunction

    function string describe(update_state update);
      string kind;
      kind = "partial";
      if (update.full) kind = "full";
      return $sformatf("%s (stripe 0x%08x, %s, mask 0x%05x, opened %0d, closed %0d, deltas pending %0d, P %b/%b, Q %b/%b)",
                       update.name, update.stripe, kind, update.mask, update.opened,
                       update.closed, update.deltas_pending, update.p_sent, update.p_rows, update.q_sent, update.q_rows);
    endfunction

    function string pending_report();
      string text;
      text = "";
      foreach (active[index]) text = {text, "\n  pending ", describe(active[index])};
      return text;
    endfunction

    function void compute_full_expected(update_state update);
      stripe_image image;
      image = new();
      for (int drive = 0; drive < DATA_DRIVES_MAX; drive++)
        for (int row = 0; row < ROWS; row++)
          for (int word = 0; word < WORDS; word++)
            image.words[drive][row][word] = update.new_data[drive][row][word];
      image.encode(update.data_drives);
      for (int row = 0; row < ROWS; row++)
        for (int word = 0; word < WORDS; word++) begin
          update.expected[0][row][word] = image.words[DRIVE_P][row][word];
          update.expected[1][row][word] = image.words[DRIVE_Q][row][word];
        end
    endfunction

    function update_state make_update(string name, bit [31:0] stripe, bit full, int data_drives, bit [19:0] mask);
      update_state update;
      update = new(next_update_id, stripe, full, data_drives, full ? evenodd::full_mask(data_drives) : mask);
      next_update_id++;
      update.name = name;
      active.push_back(update);
      return update;
    endfunction

    function void fill_random(update_state update);
      for (int index = 0; index < 20; index++)
        if (update.mask[index])
          for (int word = 0; word < WORDS; word++)
            update.new_data[index / ROWS][index % ROWS][word] = rng.word();
      if (update.full) compute_full_expected(update);
    endfunction

    function void fill_from_record(update_state update, vector_record record);
      for (int index = 0; index < 20; index++)
        if (update.mask[index])
          for (int word = 0; word < WORDS; word++)
            update.new_data[index / ROWS][index % ROWS][word] = record.new_image.words[index / ROWS][index % ROWS][word];
      update.record = record;
      if (update.full) compute_full_expected(update);
    endfunction

    function void copy_data(update_state target, update_state source);
      target.new_data = source.new_data;
      target.record = source.record;
      if (target.full) compute_full_expected(target);
    endfunction

    function update_state full_update(string name, bit [31:0] stripe, int data_drives);
      update_state update;
      update = make_update(name, stripe, 1, data_drives, '0);
      fill_random(update);
      return update;
    endfunction

    function update_state partial_update(string name, bit [31:0] stripe, bit [19:0] mask);
      update_state update;
      update = make_update(name, stripe, 0, 5, mask);
      fill_random(update);
      return update;
    endfunction

    function update_state record_update(string name, vector_record record, bit [31:0] stripe, bit full);
      update_state update;
      update = make_update(name, stripe, full, record.data_drives, record.mask);
      fill_from_record(update, record);
      return update;
    endfunction

    function void retire(update_state update);
      foreach (active[index])
        if (active[index] == update) begin
          active.delete(index);
          return;
        end
    endfunction

    function bit row_ready(update_state update, int kind, int row);
      bit [19:0] needed;
      int symbol_row;
      int drive;
      if (!update.full) return update.input_done;
      needed = '0;
      for (int index = 0; index < update.data_drives * ROWS; index++) begin
        symbol_row = index % ROWS;
        drive = index / ROWS;
        if (kind == 0 && symbol_row == row) needed[index] = 1'b1;
        if (kind == 1 && (evenodd::diagonal(symbol_row, drive) == row || evenodd::diagonal(symbol_row, drive) == ADJUSTER))
          needed[index] = 1'b1;
      end
      return (update.accepted & needed) == needed;
    endfunction

    function void finish_update(update_state update);
      stripe_image image;
      update.finished = 1;
      update.finish_cycle = cycle;
      image = drive_image(update.stripe);
      for (int index = 0; index < 20; index++)
        if (update.full || update.mask[index])
          for (int word = 0; word < WORDS; word++)
            image.words[index / ROWS][index % ROWS][word] = update.new_data[index / ROWS][index % ROWS][word];
      updates_finished++;
      retire(update);
    endfunction

    function void egress_burst(logic [31:0] stripe, int drive, int row, word_t words [4], bit end_flag);
      update_state match;
      update_state candidate;
      stripe_image image;
      int kind;
      int sent;
      string name;
      kind = (drive == DRIVE_Q) ? 1 : 0;
      name = kind ? "Q" : "P";
      match = null;
      foreach (active[index]) begin
        candidate = active[index];
        if (candidate.stripe != stripe) continue;
        if (kind == 0 && (!candidate.p_rows[row] || candidate.p_sent[row])) continue;
        if (kind == 1 && (!candidate.q_rows[row] || candidate.q_sent[row])) continue;
        match = candidate;
        break;
      end
      if (match == null) begin
        error($sformatf("egress %s row %0d of stripe 0x%08x matches no update that expects it (unexpected or repeated row)",
                        name, row, stripe));
        return;
      end
      if (match.forbid_egress) error($sformatf("egress %s row %0d from update in ERROR: %s", name, row, describe(match)));
      if (!row_ready(match, kind, row))
        error($sformatf("egress %s row %0d before its input is complete: %s", name, row, describe(match)));
      for (int word = 0; word < WORDS; word++) begin
        if (words[word] != match.expected[kind][row][word])
          error($sformatf("%s row %0d word %0d of %s: expected %032x, seen %032x (bench reference)",
                          name, row, word, describe(match), match.expected[kind][row][word], words[word]));
        if (match.record != null && words[word] != match.record.new_image.words[drive][row][word])
          error($sformatf("%s row %0d word %0d of %s: expected %032x, seen %032x (vector record %0d)",
                          name, row, word, describe(match), match.record.new_image.words[drive][row][word],
                          words[word], match.record.index));
      end
      if (kind == 0) match.p_sent[row] = 1'b1;
      else match.q_sent[row] = 1'b1;
      sent = $countones({match.p_sent, match.q_sent});
      if (match.max_rows >= 0 && sent > match.max_rows)
        error($sformatf("egress row %0d of %s after its error; only the burst in progress may finish", sent, describe(match)));
      image = drive_image(stripe);
      for (int word = 0; word < WORDS; word++) image.words[drive][row][word] = words[word];
      if (end_flag) begin
        if (!match.all_sent()) error($sformatf("eg_end before every row was sent: %s", describe(match)));
        if (match.expect_error) error($sformatf("eg_end from update in ERROR: %s", describe(match)));
        finish_update(match);
      end else if (match.all_sent()) begin
        error($sformatf("last burst of %s came without eg_end", describe(match)));
      end
    endfunction

    function void make_delta_bursts(update_state update, int drive, bit [3:0] rows, stripe_image image, ref drive_burst bursts [$]);
      int row;
      int length;
      drive_burst burst;
      row = 0;
      while (row < ROWS) begin
        if (!rows[row]) begin
          row++;
          continue;
        end
        length = 1;
        while (row + length < ROWS && rows[row + length] && length < 4 && !rng.chance(30)) length++;
        burst = new();
        burst.owner = update;
        burst.stripe = update.stripe;
        burst.drive = drive;
        burst.row = row;
        burst.nsym = length - 1;
        for (int beat = 0; beat < 4 * length; beat++)
          burst.beats[beat] = image.words[drive][row + beat / 4][beat % 4];
        burst.default_last();
        bursts.push_back(burst);
        row += length;
      end
    endfunction

    // delta reads are served at the hi_close acceptance, from the drive contents
    function void on_close(update_state update);
      stripe_image image;
      word_t row_delta [ROWS][WORDS];
      word_t diagonal_delta [5][WORDS];
      word_t change;
      int row;
      int drive;
      int index;
      drive_burst bursts [$];
      drive_burst data_bursts [$];
      drive_burst parity_bursts [$];
      bit [3:0] rows;
      update.closed = 1;
      update.close_cycle = cycle;
      if (update.full) begin
        update.input_done = 1;
        update.input_done_cycle = cycle;
        return;
      end
      image = drive_image(update.stripe);
      for (int position = 0; position < ROWS * WORDS; position++) row_delta[position / WORDS][position % WORDS] = '0;
      for (int position = 0; position < 5 * WORDS; position++) diagonal_delta[position / WORDS][position % WORDS] = '0;
      for (int symbol = 0; symbol < 20; symbol++)
        if (update.mask[symbol]) begin
          row = symbol % ROWS;
          drive = symbol / ROWS;
          index = evenodd::diagonal(row, drive);
          for (int word = 0; word < WORDS; word++) begin
            update.old_data[drive][row][word] = image.words[drive][row][word];
            change = image.words[drive][row][word] ^ update.new_data[drive][row][word];
            row_delta[row][word] ^= change;
            diagonal_delta[index][word] ^= change;
          end
        end
      for (int position = 0; position < ROWS * WORDS; position++) begin
        row = position / WORDS;
        update.expected[0][row][position % WORDS] = image.words[DRIVE_P][row][position % WORDS] ^ row_delta[row][position % WORDS];
        update.expected[1][row][position % WORDS] = image.words[DRIVE_Q][row][position % WORDS] ^ diagonal_delta[row][position % WORDS]
                                                     ^ diagonal_delta[ADJUSTER][position % WORDS];
      end
      if (update.record != null)
        if (!image.same(update.record.old_image)) begin
          error($sformatf("drive contents of stripe 0x%08x differ from the old image of record %0d", update.stripe, update.record.index));
          return;
        end
      if (!update.send_deltas) return;
      for (drive = 0; drive < DATA_DRIVES_MAX; drive++) begin
        for (row = 0; row < ROWS; row++) rows[row] = update.mask[drive * ROWS + row];
        make_delta_bursts(update, drive, rows, image, data_bursts);
      end
      make_delta_bursts(update, DRIVE_P, update.p_rows, image, parity_bursts);
      make_delta_bursts(update, DRIVE_Q, update.q_rows, image, parity_bursts);
      if (update.delta_order == DELTAS_PARITY_FIRST) begin
        foreach (parity_bursts[position]) bursts.push_back(parity_bursts[position]);
        foreach (data_bursts[position]) bursts.push_back(data_bursts[position]);
      end else begin
        foreach (data_bursts[position]) bursts.push_back(data_bursts[position]);
        foreach (parity_bursts[position]) bursts.push_back(parity_bursts[position]);
      end
      if (update.delta_order == DELTAS_RANDOM) random_order#(drive_burst)::shuffle(rng, bursts);
      update.deltas_pending = bursts.size();
      foreach (bursts[position]) drive_queue.push_back(bursts[position]);
    endfunction

    function host_burst new_host_burst(update_state update, int drive, int row, int nsym);
      host_burst burst;
      burst = new();
      burst.owner = update;
      burst.stripe = update.stripe;
      burst.drive = drive;
      burst.row = row;
      burst.nsym = nsym;
      for (int beat = 0; beat < 4 * (nsym + 1); beat++)
        burst.beats[beat] = update.new_data[drive][(row + beat / 4) % ROWS][beat % 4];
      burst.default_last();
      return burst;
    endfunction

    // bursts of consecutive rows of one drive, split at random
    function void add_drive_runs(update_state update, int drive, bit [3:0] rows, bit split, ref host_burst bursts [$]);
      int row;
      int length;
      row = 0;
      while (row < ROWS) begin
        if (!rows[row]) begin
          row++;
          continue;
        end
        length = 1;
        while (row + length < ROWS && rows[row + length] && !(split && rng.chance(35))) length++;
        bursts.push_back(new_host_burst(update, drive, row, length - 1));
        row += length;
      end
    endfunction

    function host_list plan_bursts(update_state update, int plan);
      host_list bursts;
      bit [3:0] rows;
      bit [19:0] mask;
      int row;
      int drive;
      mask = update.mask;
      if (plan == PLAN_DRIVE_MAJOR || plan == PLAN_WHOLE_DRIVES || plan == PLAN_SHUFFLED) begin
        for (drive = 0; drive < DATA_DRIVES_MAX; drive++) begin
          for (row = 0; row < ROWS; row++) rows[row] = mask[drive * ROWS + row];
          add_drive_runs(update, drive, rows, plan != PLAN_WHOLE_DRIVES, bursts);
        end
      end else if (plan == PLAN_ROW_MAJOR || plan == PLAN_SINGLE) begin
        for (int index = 0; index < 20; index++) begin
          row = index / DATA_DRIVES_MAX;
          drive = index % DATA_DRIVES_MAX;
          if (mask[drive * ROWS + row]) bursts.push_back(new_host_burst(update, drive, row, 0));
        end
      end else begin
        for (int pass = 0; pass < 2; pass++)
          for (int index = 0; index < 20; index++) begin
            row = index % ROWS;
            drive = index / ROWS;
            if (mask[index] && ((evenodd::diagonal(row, drive) == ADJUSTER) == ((pass == 0) == (plan == PLAN_ADJUSTER_FIRST))))
              bursts.push_back(new_host_burst(update, drive, row, 0));
          end
      end
      if (plan == PLAN_SHUFFLED) random_order#(host_burst)::shuffle(rng, bursts);
      if (bursts.size() > 0) begin
        bursts[0].full = update.full;
        bursts[bursts.size() - 1].close = 1;
      end
      return bursts;
    endfunction

    // round-robin merge, one burst of each list in turn
    function host_list interleave(host_list lists [$]);
      host_list result;
      int position [$];
      bit more;
      foreach (lists[index]) position.push_back(0);
      more = 1;
      while (more) begin
        more = 0;
        foreach (lists[index])
          if (position[index] < lists[index].size()) begin
            result.push_back(lists[index][position[index]]);
            position[index]++;
            more = 1;
          end
      end
      return result;
    endfunction

    function drive_burst drive_read(bit [31:0] stripe, int drive, int row, int nsym, update_state owner);
      drive_burst burst;
      stripe_image image;
      burst = new();
      burst.owner = owner;
      burst.stripe = stripe;
      burst.drive = drive;
      burst.row = row;
      burst.nsym = nsym;
      image = drive_image(stripe);
      for (int beat = 0; beat < 4 * (nsym + 1); beat++)
        burst.beats[beat] = (drive < DRIVES && row + beat / 4 < ROWS) ? image.words[drive % DRIVES][(row + beat / 4) % ROWS][beat % 4] : rng.word();
      burst.default_last();
      return burst;
    endfunction
  endclass

endpackage
