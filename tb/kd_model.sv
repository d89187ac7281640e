package kd_model_pkg;

  localparam int MAX_TENANTS = 16;
  localparam int MAP_LIMIT = 512;
  localparam int MBIST_RUN_CYCLES = 10244;  // clk cycles from the synchronized start to done

  // REGISTERS AND WINDOWS
  localparam logic [15:0] REG_VERSION          = 16'h0000;
  localparam logic [15:0] REG_FRAME_WORDS      = 16'h0001;
  localparam logic [15:0] REG_MIN_GRANT        = 16'h0002;
  localparam logic [15:0] REG_BURST_LIMIT      = 16'h0003;
  localparam logic [15:0] REG_CYCLE_BUDGET     = 16'h0004;
  localparam logic [15:0] REG_POLL_INTERVAL    = 16'h0005;
  localparam logic [15:0] REG_SLICE_WORDS      = 16'h0010;
  localparam logic [15:0] REG_SURPLUS          = 16'h0020;
  localparam logic [15:0] REG_ALLOC_BASE       = 16'h0030;
  localparam logic [15:0] REG_MISSED_FRAMES    = 16'h0040;
  localparam logic [15:0] REG_OVERRUNS         = 16'h0041;
  localparam logic [15:0] REG_REPORTS_DROPPED  = 16'h0042;
  localparam logic [15:0] REG_LAST_MAP_CYCLES  = 16'h0043;
  localparam logic [15:0] REG_MAX_MAP_CYCLES   = 16'h0044;
  localparam logic [15:0] REG_MAPS             = 16'h0045;
  localparam logic [15:0] REG_LAST_MAP_ENTRIES = 16'h0046;
  localparam logic [15:0] WINDOW_CONTRACT      = 16'h1000;
  localparam logic [15:0] WINDOW_BURST         = 16'h2000;
  localparam logic [15:0] WINDOW_REPORT        = 16'h3000;

  // How the close of a map is known to the bench
  localparam int CLOSE_UNKNOWN = -1;
  localparam int CLOSE_EARLY = 0;       // overrun, reset or cycle budget
  localparam int CLOSE_IN_BUDGET = 1;   // before the cycle budget and with no overrun

  typedef enum int {
    MODE_RULES,
    MODE_ALL_PLACED,
    MODE_PER_TENANT
  } map_mode_t;

  typedef struct packed {
    int tenant;
    int index;
    int onu;
    int size;       // first offer
    int size_high;  // first offer with the largest deficit it may have
    int overhead;   // guard plus preamble of the ONU
    int profile;
    int alloc_id;
    int expected;   // words placed, exact modes only, 0 when dropped
    bit poll;
    bit maybe;      // grant may fall below MIN_GRANT
  } candidate_t;

  // WORD FORMATS
  function automatic logic [12:0] map_hec(input logic [50:0] data);
    logic [11:0] remainder;
    logic feedback;
    remainder = '0;
    for (int bit_index = 50; bit_index >= 0; bit_index--) begin
      feedback = data[bit_index] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ 12'h539;
      end
    end
    return {remainder, ^{data, remainder}};
  endfunction

  function automatic logic [63:0] map_word(int alloc_id, int start_time, int grant_size, int profile);
    logic [50:0] fields;
    fields = {alloc_id[13:0], 1'b1, 1'b0, start_time[15:0], grant_size[15:0], 1'b0, profile[1:0]};
    return {fields, map_hec(fields)};
  endfunction

  function automatic logic [63:0] report_sealed(logic [63:0] word);
    word[7:0] = word[63:56] ^ word[55:48] ^ word[47:40] ^ word[39:32] ^ word[31:24] ^ word[23:16] ^ word[15:8];
    return word;
  endfunction

  function automatic logic [63:0] report_retyped(logic [63:0] word, logic [3:0] kind);
    return report_sealed({kind, word[59:0]});
  endfunction

  function automatic logic [63:0] report_word(int tenant, int index, int onu, int occupancy, int age);
    return report_sealed({4'h1, tenant[3:0], index[7:0], onu[7:0], occupancy[15:0], age[7:0], 8'h00, 8'h00});
  endfunction

  function automatic logic [63:0] contract_word(int assured, int peak, int weight, int deficit);
    return {assured[15:0], peak[15:0], weight[15:0], deficit[15:0]};
  endfunction

  function automatic logic [63:0] burst_word(int guard, int preamble, int profile);
    return {32'h0, 14'h0, profile[1:0], preamble[7:0], guard[7:0]};
  endfunction

  function automatic int smaller(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // MODEL RULES
  // A map is checked against the candidates that the walk must offer, taken
  // from the mirrored report, contract and burst tables at frame_sync. The
  // arbiter's order depends on timing, so every map is held to these rules:
  //  - every entry is a candidate of this map, at most once, with the HEC,
  //    DBRu 1, PLOAMu 0, FWI 0 and the profile of its ONU
  //  - its size is the candidate's grant or a re-offer of at least MIN_GRANT
  //  - StartTime is 16'hFFFF when the ONU equals that of the entry before,
  //    else the running timeline plus guard and preamble
  //  - the timeline stays within FRAME_WORDS, each tenant's words within
  //    SLICE_WORDS, and the map within 512 entries
  // Two layouts are also predicted exactly. When no offer can be rejected,
  // every candidate is placed whole. When every ONU in the map is distinct
  // and the frame cannot bind, each tenant is rejected on its own credit
  // alone, so its outcomes follow from its walk order with the re-offer
  // ahead of the next candidate.
  // On a poll map an idle provisioned Alloc-ID is a candidate of MIN_GRANT
  // words, and an entry with peak 0 is never one.
  // Deficits are tracked where the outcome is known: a placed candidate, and
  // every candidate of a map that closed with all outcomes. Others are marked
  // unknown, and a grant that then depends on them is carried as a range. A
  // ring contract write to a candidate of the last map may be overtaken by its
  // write-back, so its deficit is unknown until the next map reads it.
  class kd_model;
    int tenants;
    int errors;
    bit quiet;

    // CONFIGURATION
    int frame_words;
    int min_grant;
    int burst_limit;
    int cycle_budget;
    int poll_interval;
    int slice_words [MAX_TENANTS];
    int surplus [MAX_TENANTS];
    int alloc_base [MAX_TENANTS];

    // STATUS COUNTERS
    int missed_frames;
    int overruns;
    int reports_dropped;
    int maps_closed;
    int last_map_entries;

    // TABLES
    logic [63:0] contract [MAX_TENANTS*256];
    bit          contract_known [MAX_TENANTS*256];
    bit          deficit_known [MAX_TENANTS*256];
    logic [31:0] burst [256];
    bit          burst_known [256];
    logic [31:0] report [MAX_TENANTS*256];
    bit          writeback_open [MAX_TENANTS*256];  // candidate of the last map, write-back may still come
    bit          ring_over_writeback [MAX_TENANTS*256];

    // MAP STATE
    int         maps_started;
    int         start_index [MAX_TENANTS];
    bit         start_known [MAX_TENANTS];
    bit         map_open;
    bit         poll_map;
    int         map_count;
    map_mode_t  mode;
    candidate_t candidates [$];
    int         candidate_of [int];

    // FIGURES OF THE LAST MAP
    int reoffers [MAX_TENANTS];
    int entries_of [MAX_TENANTS];
    int openings_of [MAX_TENANTS];
    int words_of [MAX_TENANTS];
    int last_timeline;
    int last_polls;
    bit last_natural;

    function new();
      tenants = 8;
      errors = 0;
      quiet = 0;
      map_count = 0;
      map_open = 0;
      for (int key = 0; key < MAX_TENANTS * 256; key++) begin
        contract[key] = '0;
        contract_known[key] = 0;
        deficit_known[key] = 0;
        report[key] = '0;
        writeback_open[key] = 0;
        ring_over_writeback[key] = 0;
      end
      for (int onu = 0; onu < 256; onu++) begin
        burst[onu] = '0;
        burst_known[onu] = 0;
      end
      core_reset();
    endfunction

    function void error(string message);
      errors++;
      $error("model: %s", message);
    endfunction

    // RESETS AND BIST
    function void core_reset();
      if (map_open) begin
        forget_open_map();
      end
      frame_words = 38880;
      min_grant = 16;
      burst_limit = 4;
      cycle_budget = 3900;
      poll_interval = 8;
      for (int t = 0; t < MAX_TENANTS; t++) begin
        slice_words[t] = 4860;
        surplus[t] = 0;
        alloc_base[t] = (1024 + 256 * t) % 16384;
        start_index[t] = 0;
        start_known[t] = 1;
      end
      missed_frames = 0;
      overruns = 0;
      reports_dropped = 0;
      maps_closed = 0;
      last_map_entries = 0;
      maps_started = 0;
      // The clear keeps the ONU field
      for (int key = 0; key < MAX_TENANTS * 256; key++) begin
        report[key][31:8] = '0;
      end
    endfunction

    // Outcomes of an open map that is cut off may or may not have been written back.
    function void forget_open_map();
      foreach (candidates[j]) begin
        if (!candidates[j].poll) begin
          deficit_known[candidates[j].tenant * 256 + candidates[j].index] = 0;
        end
      end
      for (int t = 0; t < MAX_TENANTS; t++) begin
        start_known[t] = 0;
      end
      map_open = 0;
    endfunction

    function void bist_clear();
      for (int key = 0; key < MAX_TENANTS * 256; key++) begin
        contract[key] = '0;
        contract_known[key] = 1;
        deficit_known[key] = 1;
        report[key] = '0;
      end
      for (int onu = 0; onu < 256; onu++) begin
        burst[onu] = '0;
        burst_known[onu] = 1;
      end
    endfunction

    // RING ACCESS
    function void write(logic [15:0] address, logic [63:0] data);
      int t;
      int key;
      t = (address[11:8]);
      key = t * 256 + address[7:0];
      if (address == REG_FRAME_WORDS) begin
        frame_words = data[15:0];
      end else if (address == REG_MIN_GRANT) begin
        min_grant = data[15:0];
      end else if (address == REG_BURST_LIMIT) begin
        burst_limit = data[7:0];
      end else if (address == REG_CYCLE_BUDGET) begin
        cycle_budget = data[15:0];
      end else if (address == REG_POLL_INTERVAL) begin
        poll_interval = data[7:0];
      end else if (address >= REG_SLICE_WORDS && address < REG_SLICE_WORDS + tenants) begin
        slice_words[address - REG_SLICE_WORDS] = data[15:0];
      end else if (address >= REG_SURPLUS && address < REG_SURPLUS + tenants) begin
        surplus[address - REG_SURPLUS] = data[15:0];
      end else if (address >= REG_ALLOC_BASE && address < REG_ALLOC_BASE + tenants) begin
        alloc_base[address - REG_ALLOC_BASE] = data[13:0];
      end else if (address == REG_MISSED_FRAMES) begin
        missed_frames = 0;
      end else if (address == REG_OVERRUNS) begin
        overruns = 0;
      end else if (address == REG_REPORTS_DROPPED) begin
        reports_dropped = 0;
      end else if (address == REG_MAPS) begin
        maps_closed = 0;
      end else if (address == REG_LAST_MAP_ENTRIES) begin
        last_map_entries = 0;
      end else if (address[15:12] == 4'h1 && t < tenants) begin
        // A write-back of a candidate read before this write replaces its deficit.
        contract[key] = data;
        contract_known[key] = 1;
        deficit_known[key] = !writeback_open[key];
        ring_over_writeback[key] = writeback_open[key];
      end else if (address[15:8] == 8'h20) begin
        burst[address[7:0]] = data[31:0];
        burst_known[address[7:0]] = 1;
      end else if (address[15:12] == 4'h3 && t < tenants) begin
        report[key][7:0] = data[7:0];
      end
    endfunction

    // The value a read must return, with the bits that are known.
    function void expected(logic [15:0] address, output logic [63:0] value, output logic [63:0] mask);
      int t;
      int key;
      t = address[11:8];
      key = t * 256 + address[7:0];
      value = '0;
      mask = '1;
      if (address == REG_VERSION) begin
        value = {32'h0, 16'h4B44, 8'h01, tenants[7:0]};
      end else if (address == REG_FRAME_WORDS) begin
        value = frame_words;
      end else if (address == REG_MIN_GRANT) begin
        value = min_grant;
      end else if (address == REG_BURST_LIMIT) begin
        value = burst_limit;
      end else if (address == REG_CYCLE_BUDGET) begin
        value = cycle_budget;
      end else if (address == REG_POLL_INTERVAL) begin
        value = poll_interval;
      end else if (address >= REG_SLICE_WORDS && address < REG_SLICE_WORDS + tenants) begin
        value = slice_words[address - REG_SLICE_WORDS];
      end else if (address >= REG_SURPLUS && address < REG_SURPLUS + tenants) begin
        value = surplus[address - REG_SURPLUS];
      end else if (address >= REG_ALLOC_BASE && address < REG_ALLOC_BASE + tenants) begin
        value = alloc_base[address - REG_ALLOC_BASE];
      end else if (address == REG_MISSED_FRAMES) begin
        value = missed_frames;
      end else if (address == REG_OVERRUNS) begin
        value = overruns;
      end else if (address == REG_REPORTS_DROPPED) begin
        value = reports_dropped;
      end else if (address == REG_LAST_MAP_CYCLES || address == REG_MAX_MAP_CYCLES) begin
        mask = '0;
      end else if (address == REG_MAPS) begin
        value = maps_closed;
      end else if (address == REG_LAST_MAP_ENTRIES) begin
        value = last_map_entries;
      end else if (address[15:12] == 4'h1 && t < tenants) begin
        value = contract[key];
        if (!contract_known[key]) begin
          mask = '0;
        end else if (!deficit_known[key]) begin
          mask = {48'hFFFF_FFFF_FFFF, 16'h0};
        end
      end else if (address[15:8] == 8'h20) begin
        value = {32'h0, burst[address[7:0]]};
        if (!burst_known[address[7:0]]) begin
          mask = {32'hFFFF_FFFF, 32'h0};
        end
      end else if (address[15:12] == 4'h3 && t < tenants) begin
        value = {32'h0, report[key]};
      end
    endfunction

    // REPORT LINK
    function bit report_accepted(logic [63:0] word);
      logic [7:0] check;
      int t;
      check = word[63:56] ^ word[55:48] ^ word[47:40] ^ word[39:32] ^ word[31:24] ^ word[23:16] ^ word[15:8];
      t = word[59:56];
      if (word[63:60] != 4'h1 || t >= tenants || word[15:8] != 8'h00 || word[7:0] != check) begin
        if (reports_dropped < 65535) begin
          reports_dropped++;
        end
        return 0;
      end
      report[t * 256 + word[55:48]] = {word[39:24], word[23:16], word[47:40]};
      return 1;
    endfunction

    // MAP START
    function void begin_map();
      if (map_open) begin
        error($sformatf("map %0d begun while map %0d is still open", map_count + 1, map_count));
      end
      poll_map = (poll_interval != 0) && ((maps_started % poll_interval) == 0);
      maps_started++;
      map_count++;
      map_open = 1;
      candidates.delete();
      candidate_of.delete();
      for (int key = 0; key < MAX_TENANTS * 256; key++) begin
        writeback_open[key] = 0;
        ring_over_writeback[key] = 0;
      end
      for (int t = 0; t < tenants; t++) begin
        for (int step = 0; step < 256; step++) begin
          add_candidate(t, (start_index[t] + step) % 256);
        end
      end
      choose_mode();
    endfunction

    function void add_candidate(int t, int index);
      candidate_t c;
      int key;
      int occupancy;
      int assured;
      int peak;
      int weight;
      int deficit;
      int share;
      int grant_low;
      int grant_high;
      key = t * 256 + index;
      occupancy = report[key][31:16];
      if (occupancy == 0 && !poll_map) begin
        return;
      end
      if (!contract_known[key]) begin
        error($sformatf("contract of tenant %0d index %0d is needed but was never loaded", t, index));
        return;
      end
      assured = contract[key][63:48];
      peak = contract[key][47:32];
      weight = contract[key][31:16];
      deficit = contract[key][15:0];
      if (peak == 0) begin
        return;
      end
      c.tenant = t;
      c.index = index;
      c.onu = report[key][7:0];
      c.poll = 0;
      c.maybe = 0;
      c.expected = -1;
      if (occupancy == 0) begin
        c.poll = 1;
        grant_low = min_grant;
        grant_high = min_grant;
      end else begin
        share = (longint'(weight) * longint'(surplus[t])) >> 16;
        grant_low = smaller(occupancy, smaller(peak, (assured + share + (deficit_known[key] ? deficit : 0)) % 262144));
        grant_high = smaller(occupancy, smaller(peak, (assured + share + (deficit_known[key] ? deficit : 65535)) % 262144));
        if (grant_high < min_grant) begin
          return;
        end
        c.maybe = (grant_low < min_grant);
      end
      if (!burst_known[c.onu]) begin
        error($sformatf("burst entry of ONU %0d is needed but was never loaded", c.onu));
      end
      c.size = c.maybe ? grant_high : grant_low;
      c.size_high = grant_high;
      c.overhead = burst[c.onu][7:0] + burst[c.onu][15:8];
      c.profile = burst[c.onu][17:16];
      c.alloc_id = (alloc_base[t] + index) % 16384;
      writeback_open[key] = !c.poll;
      if (candidate_of.exists(c.alloc_id)) begin
        error($sformatf("Alloc-ID %0d is given to two candidates; the bench set overlapping ALLOC_BASE values", c.alloc_id));
      end else begin
        candidate_of[c.alloc_id] = candidates.size();
      end
      candidates.push_back(c);
    endfunction

    function void choose_mode();
      bit certain;
      bit distinct;
      bit onu_seen [256];
      int cost [MAX_TENANTS];
      int count [MAX_TENANTS];
      int total;
      int bound;
      int widest;
      bit fits_slices;
      certain = 1;
      distinct = 1;
      total = 0;
      for (int onu = 0; onu < 256; onu++) begin
        onu_seen[onu] = 0;
      end
      for (int t = 0; t < MAX_TENANTS; t++) begin
        cost[t] = 0;
        count[t] = 0;
      end
      foreach (candidates[j]) begin
        if (candidates[j].maybe || candidates[j].size != candidates[j].size_high) begin
          certain = 0;
        end
        if (onu_seen[candidates[j].onu]) begin
          distinct = 0;
        end
        onu_seen[candidates[j].onu] = 1;
        cost[candidates[j].tenant] += candidates[j].size_high + candidates[j].overhead;
        count[candidates[j].tenant]++;
        total += candidates[j].size_high + candidates[j].overhead;
      end
      mode = MODE_RULES;
      if (!certain || candidates.size() >= MAP_LIMIT) begin
        return;
      end

      // every candidate fits its slice and the frame
      fits_slices = 1;
      for (int t = 0; t < tenants; t++) begin
        if (cost[t] > slice_words[t]) begin
          fits_slices = 0;
        end
      end
      if (fits_slices && total + min_grant <= frame_words) begin
        mode = MODE_ALL_PLACED;
        foreach (candidates[j]) begin
          candidates[j].expected = candidates[j].size;
        end
        return;
      end

      // each tenant limited by its own credit alone
      if (!distinct) begin
        return;
      end
      bound = 0;
      widest = 0;
      // Walk order matters only to a tenant with two candidates or more that cannot all be placed.
      for (int t = 0; t < tenants; t++) begin
        if (!start_known[t] && count[t] > 1 && cost[t] > slice_words[t]) begin
          return;
        end
        bound += smaller(cost[t], slice_words[t]);
        if (count[t] > 0 && slice_words[t] > widest) begin
          widest = slice_words[t];
        end
      end
      if (bound + widest > frame_words || bound + min_grant > frame_words) begin
        return;
      end
      mode = MODE_PER_TENANT;
      for (int t = 0; t < tenants; t++) begin
        int credit;
        int room;
        int reduced;
        credit = slice_words[t];
        foreach (candidates[j]) begin
          if (candidates[j].tenant == t) begin
            if (candidates[j].size + candidates[j].overhead <= credit) begin
              candidates[j].expected = candidates[j].size;
              credit -= candidates[j].size + candidates[j].overhead;
            end else begin
              room = credit - candidates[j].overhead;
              if (room < 0) begin
                room = 0;
              end
              reduced = smaller(candidates[j].size, room);
              if (reduced >= min_grant) begin
                candidates[j].expected = reduced;
                credit -= reduced + candidates[j].overhead;
              end else begin
                candidates[j].expected = 0;
              end
            end
          end
        end
      end
    endfunction

    function string mode_name(map_mode_t value);
      case (value)
        MODE_ALL_PLACED: return "all placed";
        MODE_PER_TENANT: return "per tenant";
        default:         return "rules";
      endcase
    endfunction

    function int expected_entries();
      int count;
      count = 0;
      foreach (candidates[j]) begin
        if (candidates[j].expected > 0) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit predicts_empty();
      return candidates.size() == 0 || (mode != MODE_RULES && expected_entries() == 0);
    endfunction

    // MAP CHECK
    function int check_map(logic [63:0] entries [$], int close);
      int errors_before;
      bit used [$];
      int placed [$];
      int timeline;
      int last_onu;
      int misses;
      bit natural;
      map_mode_t check_mode;
      errors_before = errors;
      if (!map_open) begin
        error("a map was checked that was never begun");
      end
      check_mode = (close == CLOSE_EARLY) ? MODE_RULES : mode;
      foreach (candidates[j]) begin
        used.push_back(0);
        placed.push_back(0);
      end
      for (int t = 0; t < MAX_TENANTS; t++) begin
        reoffers[t] = 0;
        entries_of[t] = 0;
        openings_of[t] = 0;
        words_of[t] = 0;
      end
      last_polls = 0;
      timeline = 0;
      last_onu = -1;
      if (entries.size() > MAP_LIMIT) begin
        error($sformatf("map %0d has %0d entries, above 512", map_count, entries.size()));
      end

      // entries in placement order
      foreach (entries[n]) begin
        logic [63:0] word;
        int alloc_id;
        int start_time;
        int grant_size;
        int profile;
        int overhead;
        int j;
        candidate_t c;
        string where;
        word = entries[n];
        alloc_id = word[63:50];
        start_time = word[47:32];
        grant_size = word[31:16];
        profile = word[14:13];
        where = $sformatf("map %0d entry %0d (Alloc-ID %0d, word %016h)", map_count, n, alloc_id, word);
        if (word[12:0] != map_hec(word[63:13])) begin
          error($sformatf("%s: HEC %04h, expected %04h", where, word[12:0], map_hec(word[63:13])));
        end
        if (word[49] != 1'b1 || word[48] != 1'b0 || word[15] != 1'b0) begin
          error($sformatf("%s: DBRu %0d PLOAMu %0d FWI %0d, expected 1 0 0", where, word[49], word[48], word[15]));
        end
        if (!candidate_of.exists(alloc_id)) begin
          error($sformatf("%s: not a candidate of this map", where));
          continue;
        end
        j = candidate_of[alloc_id];
        c = candidates[j];
        if (used[j]) begin
          error($sformatf("%s: Alloc-ID placed a second time", where));
          continue;
        end
        used[j] = 1;
        placed[j] = grant_size;
        if (c.poll && grant_size != min_grant) begin
          error($sformatf("%s: poll grant of %0d words, expected MIN_GRANT %0d", where, grant_size, min_grant));
        end else if (!c.poll && (grant_size < min_grant || grant_size > c.size_high)) begin
          error($sformatf("%s: %0d words, expected the grant %0d or a re-offer of at least %0d",
                          where, grant_size, c.size, min_grant));
        end
        if (!c.poll && grant_size < c.size) begin
          reoffers[c.tenant]++;
        end
        if (c.poll) begin
          last_polls++;
        end
        if (profile != c.profile) begin
          error($sformatf("%s: profile %0d, ONU %0d has %0d", where, profile, c.onu, c.profile));
        end
        if (c.onu == last_onu) begin
          overhead = 0;
          if (start_time != 16'hFFFF) begin
            error($sformatf("%s: continues the burst of ONU %0d but StartTime is %0d, expected 16'hFFFF",
                            where, c.onu, start_time));
          end
        end else begin
          overhead = c.overhead;
          openings_of[c.tenant]++;
          // An ONU without guard or preamble words has no stated StartTime, so either form is taken.
          if (overhead == 0 && start_time == 16'hFFFF) begin
            openings_of[c.tenant]--;
          end else if (start_time != timeline + overhead) begin
            error($sformatf("%s: StartTime %0d, expected timeline %0d plus overhead %0d of ONU %0d",
                            where, start_time, timeline, overhead, c.onu));
          end
        end
        timeline += grant_size + overhead;
        words_of[c.tenant] += grant_size + overhead;
        entries_of[c.tenant]++;
        if (timeline > frame_words) begin
          error($sformatf("%s: timeline reaches %0d, above FRAME_WORDS %0d", where, timeline, frame_words));
        end
        if (words_of[c.tenant] > slice_words[c.tenant]) begin
          error($sformatf("%s: tenant %0d reaches %0d words, above SLICE_WORDS %0d",
                          where, c.tenant, words_of[c.tenant], slice_words[c.tenant]));
        end
        last_onu = c.onu;
      end
      last_timeline = timeline;

      // predicted layouts
      if (check_mode != MODE_RULES) begin
        misses = 0;
        foreach (candidates[j]) begin
          if (candidates[j].expected != placed[j]) begin
            misses++;
            if (misses <= 8) begin
              error($sformatf("map %0d (%s): tenant %0d index %0d (Alloc-ID %0d, grant %0d) placed %0d words, expected %0d",
                              map_count, mode_name(check_mode), candidates[j].tenant, candidates[j].index,
                              candidates[j].alloc_id, candidates[j].size, placed[j], candidates[j].expected));
            end
          end
        end
        if (misses > 8) begin
          error($sformatf("map %0d: %0d candidates differ from the prediction in all", map_count, misses));
        end
      end

      // deficits and start indices
      natural = (close == CLOSE_IN_BUDGET) && entries.size() < MAP_LIMIT && (frame_words - timeline >= min_grant);
      if (check_mode != MODE_RULES && !natural) begin
        error($sformatf("map %0d was predicted to close with every outcome, but it closed early", map_count));
      end
      last_natural = natural;
      foreach (candidates[j]) begin
        int key;
        candidate_t c;
        c = candidates[j];
        key = c.tenant * 256 + c.index;
        if (c.poll) begin
          continue;
        end
        if (ring_over_writeback[key]) begin
          deficit_known[key] = 0;
        end else if (used[j] && !c.maybe && c.size == c.size_high) begin
          contract[key][15:0] = smaller(65535, c.size - placed[j]);
          deficit_known[key] = 1;
        end else if (!used[j] && natural && !c.maybe && c.size == c.size_high) begin
          contract[key][15:0] = smaller(65535, c.size);
          deficit_known[key] = 1;
        end else begin
          deficit_known[key] = 0;
        end
      end
      if (!natural) begin
        for (int t = 0; t < MAX_TENANTS; t++) begin
          start_known[t] = 0;
        end
      end
      map_open = 0;
      if (maps_closed < 65535) begin
        maps_closed++;
      end
      last_map_entries = entries.size();
      if (!quiet) begin
        $display("[%0t] map %0d: %0d candidates, %0d entries, %0d polls, timeline %0d, %s, %s close, %0d errors",
                 $time, map_count, candidates.size(), entries.size(), last_polls, timeline, mode_name(check_mode),
                 natural ? "complete" : "early", errors - errors_before);
      end
      return errors - errors_before;
    endfunction

    // Map closed with no stream: the same bookkeeping with no entries.
    function int check_empty_map(int close);
      logic [63:0] none [$];
      return check_map(none, close);
    endfunction
  endclass

endpackage
