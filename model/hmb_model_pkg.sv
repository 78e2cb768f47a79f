`timescale 1ns/1ps

package hmb_model_pkg;

  // WRITES AND READS OF ONE WORD

  typedef struct {
    bit [127:0] value;
    longint     accepted;                    // core cycle of the accepting edge
    longint     acked;                       // cycle of the acknowledgement, -1 while outstanding
    int         port;                        // -1 for host data restored by a failed write-back
    bit         failed;
  } write_entry;

  typedef struct {
    int     seen;                            // index of the write returned, -1 for the initial value
    longint accepted;
    longint responded;
    int     port;
  } read_entry;

  class word_history;
    bit [127:0] initial_value;
    write_entry writes[$];
    read_entry  reads[$];
  endclass

  typedef enum int {
    READ_OK,
    READ_BAD,
    READ_DEFERRED
  } read_verdict;

  // PSEUDO-RANDOM NUMBERS

  // The bench draws from its own generator so that a run repeats from its seed.
  class hmb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next64());
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // Uniform in lo..hi
    function int range(int lo, int hi);
      int unsigned span;
      if (hi <= lo)
        return lo;
      span = hi - lo + 1;
      return lo + int'(next32() % span);
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction

    function bit [127:0] word128();
      return {next64(), next64()};
    endfunction
  endclass

  // MODEL

  class hmb_model;

    // Host memory, by 64-byte host line, with a fixed pattern where never written
    bit [511:0] host_lines[bit [57:0]];

    // Loaded chunk list
    bit [63:0]   chunk_base[64];
    int unsigned chunk_pages[64];
    int unsigned chunk_start[64];
    int          chunk_count;
    int unsigned mapped_pages;

    // Word values since the last enable, by offset[27:4]
    word_history words[bit [23:0]];

    // Reads waiting for an earlier write of their own port to resolve
    typedef struct {
      bit [23:0]  word;
      int         port;
      longint     accepted;
      longint     responded;
      bit [127:0] value;
      string      name;
    } deferred_read;
    deferred_read deferred[$];

    string last_reason;

    function new();
      chunk_count  = 0;
      mapped_pages = 0;
      last_reason  = "";
    endfunction

    // REGISTERS
    // REVISION: part number, base revision and metal revision of this release
    // (interface specification, register map: 0x4842, 0x13, metal revision 0)
    function bit [31:0] revision();
      return {16'h4842, 8'h13, 8'h00};
    endfunction

    // HOST MEMORY

    static function bit [127:0] host_pattern(bit [63:4] word_address);
      bit [63:0] mix;
      mix = {word_address, 4'h0} * 64'h9E37_79B9_7F4A_7C15;
      mix = mix ^ (mix >> 29);
      return {8'h3C, word_address[63:4], mix[59:0]};
    endfunction

    function bit [511:0] host_line(bit [57:0] line);
      bit [511:0] data;
      if (host_lines.exists(line))
        return host_lines[line];
      for (int k = 0; k < 4; k++)
        data[128*k +: 128] = host_pattern({line, k[1:0]});
      return data;
    endfunction

    function void host_write_line(bit [57:0] line, bit [511:0] data);
      host_lines[line] = data;
    endfunction

    function bit [127:0] host_word(bit [63:0] address);
      bit [511:0] data;
      data = host_line(address[63:6]);
      return data[128*address[5:4] +: 128];
    endfunction

    // Descriptor k of a list written into host memory as the block reads it
    function void host_write_descriptor(bit [63:0] list_address, int index, bit [63:0] base, bit [31:0] pages, bit [31:0] filler);
      bit [63:0]  address;
      bit [511:0] data;
      address = list_address + 64'(16 * index);
      data = host_line(address[63:6]);
      data[128*address[5:4] +: 128] = {filler, pages, base};
      host_lines[address[63:6]] = data;
    endfunction

    // CHUNK LIST AND TRANSLATION

    function void load_list(bit [63:0] bases[], int unsigned pages[], int count);
      int unsigned start;
      start = 0;
      chunk_count = count;
      for (int i = 0; i < count; i++) begin
        chunk_base[i]  = {bases[i][63:12], 12'h000};
        chunk_pages[i] = pages[i];
        chunk_start[i] = start;
        start += pages[i];
      end
      mapped_pages = start;
    endfunction

    function bit in_range(bit [27:0] offset);
      return 32'(offset[27:12]) < mapped_pages;
    endfunction

    function bit [63:0] translate(bit [27:0] offset);
      int unsigned page;
      page = 32'(offset[27:12]);
      for (int i = 0; i < chunk_count; i++)
        if (page >= chunk_start[i] && page < chunk_start[i] + chunk_pages[i])
          return chunk_base[i] + 64'(offset) - 64'(chunk_start[i]) * 64'd4096;
      return 64'h0;
    endfunction

    // The offset line that maps to a host line, for the checks of the host port
    function bit inverse(bit [57:0] host_line_address, output bit [21:0] line);
      bit [63:0] address;
      bit [63:0] limit;
      bit [63:0] offset;
      address = {host_line_address, 6'h00};
      line = '0;
      for (int i = 0; i < chunk_count; i++) begin
        limit = chunk_base[i] + 64'(chunk_pages[i]) * 64'd4096;
        if (address >= chunk_base[i] && address < limit) begin
          offset = address - chunk_base[i] + 64'(chunk_start[i]) * 64'd4096;
          line = offset[27:6];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // FILL FAILURES

    // A fill that fails answers every request waiting for its line with an
    // error: the merged reads and every parked request of the line, whether it
    // waits for the line's MSHR or only behind another parked request. A
    // request accepted LOOKUP_CYCLES or more before the failing beat has been
    // looked up by then, so it is one of them if still unanswered.
    localparam int LOOKUP_CYCLES = 9;

    longint fill_failures[bit [21:0]][$];

    function void fill_failed(bit [21:0] line, longint cycle);
      fill_failures[line].push_back(cycle);
    endfunction

    function bit must_fail(bit [27:0] offset, longint accepted, longint responded);
      if (!fill_failures.exists(offset[27:6]))
        return 1'b0;
      foreach (fill_failures[offset[27:6]][i])
        if (accepted + LOOKUP_CYCLES <= fill_failures[offset[27:6]][i] && fill_failures[offset[27:6]][i] < responded)
          return 1'b1;
      return 1'b0;
    endfunction

    // WORD HISTORIES

    function void new_epoch();
      words.delete();
      deferred.delete();
      fill_failures.delete();
    endfunction

    // The first request to a line since the enable fixes the initial value of its four words
    function void touch_line(bit [21:0] line);
      bit [63:0] host;
      for (int k = 0; k < 4; k++) begin
        bit [23:0] word;
        word = {line, k[1:0]};
        if (!words.exists(word)) begin
          word_history history;
          history = new();
          host = translate({line, k[1:0], 4'h0});
          history.initial_value = host_word(host);
          words[word] = history;
        end
      end
    endfunction

    function int accept_write(int port, bit [27:0] offset, bit [127:0] value, longint cycle);
      write_entry entry;
      touch_line(offset[27:6]);
      entry.value    = value;
      entry.accepted = cycle;
      entry.acked    = -1;
      entry.port     = port;
      entry.failed   = 1'b0;
      words[offset[27:4]].writes.push_back(entry);
      return words[offset[27:4]].writes.size() - 1;
    endfunction

    function void accept_read(bit [27:0] offset);
      touch_line(offset[27:6]);
    endfunction

    function void write_done(bit [27:0] offset, int index, longint cycle, bit error);
      word_history history;
      history = words[offset[27:4]];
      if (error)
        history.writes[index].failed = 1'b1;
      else
        history.writes[index].acked = cycle;
    endfunction

    // A write-back that failed leaves the host copy, which reads then return
    function void line_restored(bit [21:0] line, longint cycle);
      touch_line(line);
      for (int k = 0; k < 4; k++) begin
        write_entry entry;
        bit [23:0] word;
        word = {line, k[1:0]};
        entry.value    = host_word(translate({word, 4'h0}));
        entry.accepted = cycle;
        entry.acked    = cycle;
        entry.port     = -1;
        entry.failed   = 1'b0;
        words[word].writes.push_back(entry);
      end
    endfunction

    // After a tag parity error the dirty data of a line may or may not have been dropped
    function void line_maybe_lost(bit [21:0] line, longint cycle);
      touch_line(line);
      for (int k = 0; k < 4; k++) begin
        write_entry entry;
        bit [23:0] word;
        word = {line, k[1:0]};
        entry.value    = host_word(translate({word, 4'h0}));
        entry.accepted = cycle;
        entry.acked    = -1;
        entry.port     = -1;
        entry.failed   = 1'b0;
        words[word].writes.push_back(entry);
      end
    endfunction

    // ORDER OF WRITES

    // Write i certainly took effect before write j
    function bit older(word_history history, int i, int j);
      write_entry a;
      write_entry b;
      if (i == j)
        return 1'b0;
      if (i < 0)
        return 1'b1;
      if (j < 0)
        return 1'b0;
      a = history.writes[i];
      b = history.writes[j];
      if (a.port >= 0 && a.port == b.port && a.accepted < b.accepted)
        return 1'b1;
      if (a.acked >= 0 && a.acked < b.accepted)
        return 1'b1;
      return 1'b0;
    endfunction

    // Writes that a read accepted at 'accepted' on 'port' must see, or something newer
    int floor_list[$];
    bit floor_unresolved;

    function void floors(word_history history, int port, longint accepted);
      floor_list.delete();
      floor_unresolved = 1'b0;
      foreach (history.writes[j]) begin
        write_entry entry;
        entry = history.writes[j];
        if (entry.failed)
          continue;
        if (entry.port >= 0 && entry.port == port && entry.accepted < accepted) begin
          floor_list.push_back(j);
          if (entry.acked < 0)
            floor_unresolved = 1'b1;
        end
        else if (entry.acked >= 0 && entry.acked < accepted)
          floor_list.push_back(j);
      end
      foreach (history.reads[k]) begin
        read_entry seen;
        seen = history.reads[k];
        if (seen.seen < 0)
          continue;
        if (history.writes[seen.seen].failed)
          continue;
        if (seen.responded < accepted || (seen.port == port && port >= 0 && seen.accepted < accepted))
          floor_list.push_back(seen.seen);
      end
    endfunction

    // Whether a read may return write i (-1 for the initial value), given floor_list
    function bit candidate(word_history history, int i, int port, longint accepted, longint responded);
      if (i >= 0) begin
        write_entry entry;
        entry = history.writes[i];
        if (entry.failed)
          return 1'b0;
        if (entry.accepted >= responded)
          return 1'b0;
        if (entry.port >= 0 && entry.port == port && entry.accepted > accepted)
          return 1'b0;
      end
      foreach (floor_list[f])
        if (older(history, i, floor_list[f]))
          return 1'b0;
      return 1'b1;
    endfunction

    // The write (or -1 for the initial value) whose data a value is, -2 for none
    function int identify(word_history history, bit [127:0] value);
      for (int i = history.writes.size() - 1; i >= 0; i--)
        if (history.writes[i].value == value && !history.writes[i].failed)
          return i;
      if (history.initial_value == value)
        return -1;
      return -2;
    endfunction

    function string allowed_text(word_history history, int port, longint accepted, longint responded);
      string text;
      text = "";
      if (candidate(history, -1, port, accepted, responded))
        text = $sformatf("initial %h", history.initial_value);
      foreach (history.writes[i])
        if (candidate(history, i, port, accepted, responded))
          text = {text, $sformatf(" write(port %0d, cycle %0d) %h", history.writes[i].port, history.writes[i].accepted, history.writes[i].value)};
      if (text == "")
        text = "nothing";
      return text;
    endfunction

    // READ CHECK

    function read_verdict check_read(int port, bit [27:0] offset, longint accepted, longint responded, bit [127:0] value);
      word_history history;
      int          seen;
      read_entry   entry;
      history = words[offset[27:4]];
      floors(history, port, accepted);
      seen = identify(history, value);
      if (seen == -2 || !candidate(history, seen, port, accepted, responded)) begin
        if (floor_unresolved)
          return READ_DEFERRED;
        last_reason = $sformatf("offset %h read %h, allowed: %s", offset, value, allowed_text(history, port, accepted, responded));
        return READ_BAD;
      end
      entry.seen      = seen;
      entry.accepted  = accepted;
      entry.responded = responded;
      entry.port      = port;
      history.reads.push_back(entry);
      return READ_OK;
    endfunction

    function void defer(int port, bit [27:0] offset, longint accepted, longint responded, bit [127:0] value, string name);
      deferred_read entry;
      entry.word      = offset[27:4];
      entry.port      = port;
      entry.accepted  = accepted;
      entry.responded = responded;
      entry.value     = value;
      entry.name      = name;
      deferred.push_back(entry);
    endfunction

    // Rechecks deferred reads; returns the number that failed, with their names in last_reason
    function int recheck(bit final_pass);
      deferred_read keep[$];
      int           bad;
      read_verdict  verdict;
      string        report;
      bad = 0;
      report = "";
      foreach (deferred[i]) begin
        verdict = check_read(deferred[i].port, {deferred[i].word, 4'h0}, deferred[i].accepted, deferred[i].responded, deferred[i].value);
        if (verdict == READ_DEFERRED && final_pass) begin
          bad++;
          report = {report, " ", deferred[i].name, ": its own earlier write was never answered"};
        end
        else if (verdict == READ_DEFERRED)
          keep.push_back(deferred[i]);
        else if (verdict == READ_BAD) begin
          bad++;
          report = {report, " ", deferred[i].name, ": ", last_reason};
        end
      end
      deferred = keep;
      last_reason = report;
      return bad;
    endfunction

    // A word value that reached host memory must be one the word has held
    function bit known_value(bit [23:0] word, bit [127:0] value);
      if (!words.exists(word))
        return value == host_word(translate({word, 4'h0}));
      return identify(words[word], value) != -2;
    endfunction

    // A word that host memory must hold once every write acknowledged before 'settled' has been written back
    function bit settled_value(bit [23:0] word, bit [127:0] value, longint settled, longint now);
      word_history history;
      int          seen;
      if (!words.exists(word))
        return 1'b1;
      history = words[word];
      floors(history, -2, settled);
      seen = identify(history, value);
      if (seen == -2 || !candidate(history, seen, -2, settled, now)) begin
        last_reason = $sformatf("host copy of offset %h is %h, allowed: %s", {word, 4'h0}, value, allowed_text(history, -2, settled, now));
        return 1'b0;
      end
      return 1'b1;
    endfunction

  endclass

endpackage
