// Remap cache reference model

package rmc_model_pkg;

  // count errors
  int errors = 0;
  int error_limit = 40;
  longint now = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= error_limit) begin
      $display("ERROR cycle %0d: %s", now, message);
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", now, message);
  endfunction

  // draw from a seeded generator, so that both simulators see one stream
  longint unsigned rng_state = 64'h2545F4914F6CDD1D;

  function automatic void seed_random(int seed);
    rng_state = 64'h2545F4914F6CDD1D ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    if (rng_state == 0) begin
      rng_state = 1;
    end
  endfunction

  function automatic bit [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // hash a page to its bank and set
  function automatic bit [10:0] page_hash(bit [28:0] page);
    return page[10:0] ^ page[21:11] ^ {4'b0000, page[28:22]};
  endfunction

  function automatic int page_bank(bit [28:0] page);
    bit [10:0] hash;
    hash = page_hash(page);
    return int'(hash[2:0]);
  endfunction

  function automatic int page_set(bit [28:0] page);
    bit [10:0] hash;
    hash = page_hash(page);
    return int'(hash[10:3]);
  endfunction

  // build a page that hashes to a bank and set from 18 free upper bits
  function automatic bit [28:0] make_page(int bank, int set, bit [17:0] upper);
    bit [28:0] page;
    bit [10:0] target;
    target = {set[7:0], bank[2:0]};
    page[28:11] = upper;
    page[10:0] = target ^ page[21:11] ^ {4'b0000, page[28:22]};
    return page;
  endfunction

  // remember the pages handed out, so that a fresh page is never reused
  bit page_used [bit [28:0]];

  function automatic bit [28:0] fresh_page(int bank, int set);
    bit [28:0] page;
    int guard;
    bit [31:0] draw;
    guard = 0;
    do begin
      draw = random32();
      page = make_page(bank, set, draw[17:0]);
      guard = guard + 1;
    end while (page_used.exists(page) && guard < 1000);
    page_used[page] = 1'b1;
    return page;
  endfunction

  function automatic bit [28:0] fresh_page_anywhere();
    return fresh_page(random_below(8), random_below(256));
  endfunction

  // give each page a unique table entry {mapped, tier, frame} to start
  function automatic bit [30:0] initial_entry(bit [28:0] page);
    bit [27:0] frame;
    bit [1:0] tier;
    bit mapped;
    frame = (page[27:0] * 28'h9E3779B) ^ 28'h5A5A5A5;
    tier = {page[28], page[0] ^ page[7]};
    mapped = page[5:2] != 4'hF;
    return {mapped, tier, frame};
  endfunction

  // keep every version of the table, keyed by {page, index}
  int version_count [bit [28:0]];
  bit [30:0] version_entry [bit [44:0]];

  function automatic bit [44:0] version_key(bit [28:0] page, int index);
    return {page, index[15:0]};
  endfunction

  function automatic void touch_page(bit [28:0] page);
    if (!version_count.exists(page)) begin
      version_count[page] = 1;
      version_entry[version_key(page, 0)] = initial_entry(page);
    end
  endfunction

  function automatic int latest_version(bit [28:0] page);
    touch_page(page);
    return version_count[page] - 1;
  endfunction

  function automatic bit [30:0] table_entry(bit [28:0] page);
    touch_page(page);
    return version_entry[version_key(page, version_count[page] - 1)];
  endfunction

  // write a new entry into the table, returning its version
  function automatic int table_write(bit [28:0] page, bit [30:0] entry);
    int index;
    touch_page(page);
    index = version_count[page];
    version_entry[version_key(page, index)] = entry;
    version_count[page] = index + 1;
    return index;
  endfunction

  function automatic bit [30:0] new_entry(bit [28:0] page);
    bit [30:0] entry;
    bit [30:0] current;
    bit [31:0] draw;
    current = table_entry(page);
    do begin
      draw = random32();
      entry[27:0] = draw[27:0];
      entry[29:28] = draw[29:28];
      entry[30] = chance(90);
    end while (entry == current);
    return entry;
  endfunction

  // keep the oldest version that an answer may still carry, per page; a
  // raise takes effect on the cycle after it was seen
  int floor_version [bit [28:0]];
  int floor_pending [bit [28:0]];
  longint floor_pending_cycle [bit [28:0]];

  function automatic int floor_at(bit [28:0] page, longint cycle);
    int result;
    result = 0;
    if (floor_version.exists(page)) begin
      result = floor_version[page];
    end
    if (floor_pending.exists(page) && cycle > floor_pending_cycle[page] && floor_pending[page] > result) begin
      result = floor_pending[page];
    end
    return result;
  endfunction

  function automatic void raise_floor(bit [28:0] page, int version, longint cycle);
    int settled;
    settled = floor_at(page, cycle);
    floor_version[page] = settled;
    if (floor_pending.exists(page) && floor_pending_cycle[page] == cycle && floor_pending[page] > version) begin
      version = floor_pending[page];
    end
    floor_pending[page] = version;
    floor_pending_cycle[page] = cycle;
  endfunction

  function automatic void raise_all_floors(longint cycle);
    foreach (version_count[page]) begin
      raise_floor(page, version_count[page] - 1, cycle);
    end
  endfunction

  // hold the requests waiting for their answer, keyed by {port, tag}
  typedef struct {
    bit [28:0] page;
    bit [6:0] opcode;
    longint accept_cycle;
    longint serial;
    int epoch;
    bit must_hit;
    int mark;
  } request_t;

  request_t waiting [bit [12:0]];
  longint serial_next = 0;
  int tags_in_use [bit [12:0]];

  // record what the marked requests of a directed test saw
  longint mark_accept [int];
  longint mark_answer [int];
  int mark_port [int];
  bit mark_hit [int];
  int mark_version [int];
  longint mark_serial [int];

  // describe the answer just taken
  bit [28:0] last_page;
  bit last_hit;
  longint last_accept;
  int last_port;

  // track the order per port
  longint last_hit_serial [2];
  longint last_miss_serial [bit [29:0]];
  int last_miss_version [bit [29:0]];

  // track residency since the last invalidation
  int cache_epoch = 0;
  longint fill_cycle [bit [28:0]];
  longint first_fill_cycle [bit [28:0]];
  bit page_in_set [bit [28:0]];
  int set_pages [bit [10:0]];
  bit hit_checks = 1'b1;
  int resident_delay = 200;
  longint certain_after = 0;
  bit [31:0] way_mask = 0;

  // track outstanding table reads by page
  longint read_open [bit [28:0]];

  // count events since reset or clear
  longint count_lookups = 0;
  longint count_hits = 0;
  longint count_miss_answers = 0;
  longint count_reads = 0;
  longint count_fills = 0;
  longint count_updates = 0;
  longint count_fill_strays = 0;
  longint total_answers = 0;
  longint total_dropped_requests = 0;

  function automatic int enabled_ways(int bank);
    int ways;
    ways = 0;
    for (int way = 0; way < 4; way++) begin
      if (!way_mask[4 * bank + way]) begin
        ways = ways + 1;
      end
    end
    return ways;
  endfunction

  function automatic bit [10:0] set_key(bit [28:0] page);
    return page_hash(page);
  endfunction

  function automatic bit resident_certain(bit [28:0] page, longint cycle);
    if (!hit_checks || !fill_cycle.exists(page)) begin
      return 1'b0;
    end
    if (fill_cycle[page] <= certain_after || cycle - fill_cycle[page] < resident_delay) begin
      return 1'b0;
    end
    return set_pages[set_key(page)] <= enabled_ways(page_bank(page));
  endfunction

  // keep tags unique among the requests of a port that wait for answers
  bit [11:0] tag_next [2];

  function automatic bit [11:0] take_tag(int port);
    bit [11:0] tag;
    int guard;
    guard = 0;
    do begin
      tag = tag_next[port];
      tag_next[port] = tag_next[port] + 12'd1 + 12'(random_below(3));
      guard = guard + 1;
    end while (tags_in_use.exists({port[0], tag}) && guard < 5000);
    tags_in_use[{port[0], tag}] = 1;
    return tag;
  endfunction

  function automatic void request_accepted(int port, bit [28:0] page, bit [11:0] tag, bit [6:0] opcode, int mark, longint cycle);
    request_t request;
    bit [12:0] key;
    key = {port[0], tag};
    if (waiting.exists(key)) begin
      fail($sformatf("bench reused tag %03h on port %0d", tag, port));
    end
    touch_page(page);
    page_used[page] = 1'b1;
    request.page = page;
    request.opcode = opcode;
    request.accept_cycle = cycle;
    request.serial = serial_next;
    request.epoch = cache_epoch;
    request.must_hit = resident_certain(page, cycle);
    request.mark = mark;
    serial_next = serial_next + 1;
    waiting[key] = request;
    tags_in_use[key] = 1;
    count_lookups = count_lookups + 1;
    if (mark != 0) begin
      mark_accept[mark] = cycle;
      mark_port[mark] = port;
      mark_serial[mark] = request.serial;
    end
  endfunction

  // find the newest version at or above the floor with this entry, or -1
  function automatic int match_version(bit [28:0] page, bit [30:0] entry, int floor);
    int found;
    found = -1;
    for (int index = floor; index < version_count[page]; index++) begin
      if (version_entry[version_key(page, index)] == entry) begin
        found = index;
      end
    end
    return found;
  endfunction

  function automatic void answer_taken(int port, bit [63:0] data, longint cycle);
    request_t request;
    bit [12:0] key;
    bit [11:0] tag;
    bit hit;
    bit [30:0] entry;
    int floor;
    int version;
    bit [29:0] order_key;
    tag = data[41:30];
    key = {port[0], tag};
    total_answers = total_answers + 1;
    if (!waiting.exists(key)) begin
      fail($sformatf("port %0d answered tag %03h that no waiting request has (data %016h)", port, tag, data));
      return;
    end
    request = waiting[key];
    waiting.delete(key);
    tags_in_use.delete(key);
    hit = data[49];
    entry = {data[50], data[29:28], data[27:0]};

    // check the format
    if (data[48:42] != request.opcode) begin
      fail($sformatf("port %0d tag %03h: opcode %02h, expected %02h", port, tag, data[48:42], request.opcode));
    end
    if (data[63:51] != 0) begin
      fail($sformatf("port %0d tag %03h: reserved bits %04h", port, tag, data[63:51]));
    end

    // check the entry against the table versions
    floor = floor_at(request.page, cycle);
    version = match_version(request.page, entry, floor);
    if (version < 0) begin
      if (match_version(request.page, entry, 0) >= 0) begin
        fail($sformatf("port %0d tag %03h page %07h: stale entry %08h (version %0d, oldest allowed %0d, latest %08h)",
                       port, tag, request.page, entry, match_version(request.page, entry, 0), floor, table_entry(request.page)));
      end else begin
        fail($sformatf("port %0d tag %03h page %07h: entry %08h is no version of the page (latest %08h)",
                       port, tag, request.page, entry, table_entry(request.page)));
      end
    end

    // check the hit bit: a hit needs a fill before the lookup read the
    // SRAM, at least five cycles before its answer
    if (hit && request.epoch == cache_epoch &&
        (!first_fill_cycle.exists(request.page) || first_fill_cycle[request.page] > cycle - 5)) begin
      fail($sformatf("port %0d tag %03h page %07h: hit, but the page was not filled since the last invalidation", port, tag, request.page));
    end
    if (!hit && request.must_hit) begin
      fail($sformatf("port %0d tag %03h page %07h: miss on a resident page (bank %0d set %0d, filled at %0d, %0d pages in the set, accepted at %0d)",
                     port, tag, request.page, page_bank(request.page), page_set(request.page), fill_cycle[request.page],
                     set_pages[set_key(request.page)], request.accept_cycle));
    end

    // check the order
    order_key = {port[0], request.page};
    if (hit) begin
      if (request.serial < last_hit_serial[port]) begin
        fail($sformatf("port %0d tag %03h: hit answered out of acceptance order", port, tag));
      end
      last_hit_serial[port] = request.serial;
      count_hits = count_hits + 1;
    end else begin
      if (last_miss_serial.exists(order_key) && request.serial < last_miss_serial[order_key]) begin
        fail($sformatf("port %0d tag %03h page %07h: release out of acceptance order", port, tag, request.page));
      end
      if (last_miss_version.exists(order_key) && version >= 0 && version < last_miss_version[order_key]) begin
        fail($sformatf("port %0d tag %03h page %07h: release carries version %0d after version %0d", port, tag, request.page,
                       version, last_miss_version[order_key]));
      end
      last_miss_serial[order_key] = request.serial;
      if (version >= 0) begin
        last_miss_version[order_key] = version;
      end
      count_miss_answers = count_miss_answers + 1;
    end

    last_page = request.page;
    last_hit = hit;
    last_accept = request.accept_cycle;
    last_port = port;
    if (request.mark != 0) begin
      mark_answer[request.mark] = cycle;
      mark_hit[request.mark] = hit;
      mark_version[request.mark] = version;
    end
  endfunction

  // follow the table side
  function automatic void read_issued(bit [28:0] page, longint cycle);
    bit found;
    if (read_open.exists(page)) begin
      fail($sformatf("second table read for page %07h while the first is unanswered", page));
    end
    found = 1'b0;
    foreach (waiting[key]) begin
      if (waiting[key].page == page) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("table read for page %07h, which no waiting request has", page));
    end
    read_open[page] = cycle;
    count_reads = count_reads + 1;
  endfunction

  function automatic void fill_accepted(bit [28:0] page, bit stray, longint cycle);
    read_open.delete(page);
    fill_cycle[page] = cycle;
    if (!first_fill_cycle.exists(page)) begin
      first_fill_cycle[page] = cycle;
    end
    if (!page_in_set.exists(page)) begin
      page_in_set[page] = 1'b1;
      if (set_pages.exists(set_key(page))) begin
        set_pages[set_key(page)] = set_pages[set_key(page)] + 1;
      end else begin
        set_pages[set_key(page)] = 1;
      end
    end
    count_fills = count_fills + 1;
    if (stray) begin
      count_fill_strays = count_fill_strays + 1;
    end
  endfunction

  // forget every cached page after an invalidation or reset
  function automatic void forget_cache();
    fill_cycle.delete();
    first_fill_cycle.delete();
    page_in_set.delete();
    cache_epoch = cache_epoch + 1;
    set_pages.delete();
  endfunction

  // trust no residency from an invalidate-all command until it is done;
  // the bench forgets the cache after the command's write response
  function automatic void invalidate_started();
    certain_after = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void invalidate_done(longint cycle);
    certain_after = cycle;
    raise_all_floors(cycle);
  endfunction

  // trust no residency for 300 cycles after a mask write, since a way
  // enabled again is swept invalid before use and fills meanwhile may find
  // no way
  function automatic void way_mask_written(bit [31:0] mask, longint cycle);
    way_mask = mask;
    certain_after = cycle + 300;
  endfunction

  // number the updates from each core reset
  bit [28:0] update_page [int];
  int update_version [int];
  int updates_accepted = 0;
  int updates_applied = 0;
  int updates_base = 0;
  int sequence_offset = 0;

  // start the engine from any number after a core reset
  function automatic bit [3:0] next_sequence();
    return 4'(updates_accepted - updates_base + sequence_offset);
  endfunction

  function automatic void update_accepted(bit [28:0] page, int version, longint cycle);
    update_page[updates_accepted] = page;
    update_version[updates_accepted] = version;
    updates_accepted = updates_accepted + 1;
    count_updates = count_updates + 1;
  endfunction

  function automatic int updates_unapplied();
    return updates_accepted - updates_applied;
  endfunction

  // read UPD_SEQ back: every update up to its number is applied. Since the
  // port holds at most 15 unapplied, the count applied is at least the
  // count accepted before the read less 15, which settles the number's wrap.
  function automatic void upd_seq_seen(bit [31:0] value, longint cycle, int accepted_before = -1);
    int known;
    int applied;
    int least;
    bit [3:0] number;
    known = updates_applied - updates_base;
    number = 4'(value[3:0] - 4'(sequence_offset));
    if (!value[8]) begin
      if (known != 0) begin
        fail($sformatf("UPD_SEQ not valid after %0d applied updates", known));
      end
      return;
    end
    if (updates_accepted == updates_base) begin
      fail($sformatf("UPD_SEQ valid (%08h) with no update sent since reset", value));
      return;
    end
    least = known;
    if (accepted_before >= 0 && accepted_before - updates_base - 15 > least) begin
      least = accepted_before - updates_base - 15;
    end
    applied = least + int'(4'(number + 4'd1 - 4'(least)));
    if (applied > updates_accepted - updates_base) begin
      fail($sformatf("UPD_SEQ %0d claims updates not yet accepted (%0d accepted, %0d known applied)", number,
                     updates_accepted - updates_base, known));
      return;
    end
    for (int index = updates_applied; index < updates_base + applied; index++) begin
      raise_floor(update_page[index], update_version[index], cycle);
    end
    updates_applied = updates_base + applied;
  endfunction

  function automatic void clear_counts();
    count_lookups = 0;
    count_hits = 0;
    count_miss_answers = 0;
    count_reads = 0;
    count_fills = 0;
    count_updates = 0;
    count_fill_strays = 0;
  endfunction

  // lose requests, reads and updates in flight at a core reset, and clear
  // the configuration
  function automatic void core_reset(longint cycle, bit bypass = 1'b0);
    total_dropped_requests = total_dropped_requests + waiting.num();
    waiting.delete();
    tags_in_use.delete();
    read_open.delete();
    last_miss_serial.delete();
    last_miss_version.delete();
    last_hit_serial[0] = serial_next;
    last_hit_serial[1] = serial_next;
    forget_cache();
    raise_all_floors(cycle);
    updates_base = updates_accepted;
    updates_applied = updates_accepted;
    sequence_offset = random_below(16);
    way_mask = 0;
    certain_after = cycle;
    clear_counts();
    config_reset(cycle, bypass);
  endfunction

  function automatic bit quiet();
    return waiting.num() == 0 && read_open.num() == 0;
  endfunction

  // Follow the core reset synchronizer from the rst_n pin, as sampled at
  // each clk edge. The register domain's notice is the pin two edges back,
  // and in functional mode the core's registers are in reset at an edge
  // once the pin was low two, three and four edges back. Test mode bypasses
  // the synchronizer, so both follow the pin at once.
  localparam int PIN_EDGES = 32;
  bit pin_low [PIN_EDGES];
  bit pin_bypass [PIN_EDGES];
  longint pin_edge = -1;

  function automatic void reset_pin_sampled(longint at_edge, bit low, bit bypass);
    pin_low[at_edge % PIN_EDGES] = low;
    pin_bypass[at_edge % PIN_EDGES] = bypass;
    pin_edge = at_edge;
  endfunction

  function automatic bit pin_low_at(longint at_edge);
    if (at_edge < 1 || at_edge > pin_edge || at_edge <= pin_edge - PIN_EDGES) begin
      fail($sformatf("model: rst_n at edge %0d is outside the pin history (last edge %0d)", at_edge, pin_edge));
      return 1'b0;
    end
    return pin_low[at_edge % PIN_EDGES];
  endfunction

  function automatic bit bypass_at(longint at_edge);
    return at_edge >= 1 && at_edge <= pin_edge && at_edge > pin_edge - PIN_EDGES && pin_bypass[at_edge % PIN_EDGES];
  endfunction

  function automatic bit core_notice_at(longint at_edge);
    if (bypass_at(at_edge)) begin
      return pin_low_at(at_edge);
    end
    return pin_low_at(at_edge - 2);
  endfunction

  function automatic bit core_in_reset_at(longint at_edge);
    if (bypass_at(at_edge)) begin
      return pin_low_at(at_edge);
    end
    return pin_low_at(at_edge - 2) && pin_low_at(at_edge - 3) && pin_low_at(at_edge - 4);
  endfunction

  // Answer a write taken at the reg_clk edge `at_edge`. A notice at the next
  // reg_clk edge answers it SLVERR there. Otherwise it goes to the core,
  // which takes it at a clk edge where it is not in reset, and is answered
  // OKAY at the reg_clk edge after that, or SLVERR if the notice withdraws
  // it first (test mode only). Returns the edge at which BVALID shows at
  // the pins, or -1 while the answer is still open at `last`.
  function automatic longint write_answer(longint at_edge, longint last, output bit [1:0] response, output bit withdrawn);
    response = 2'b00;
    withdrawn = 1'b0;
    if (at_edge + 2 > last) begin
      return -1;
    end
    if (core_notice_at(at_edge + 2)) begin
      response = 2'b10;
      return at_edge + 4;
    end
    for (longint answer = at_edge + 4; answer <= last; answer += 2) begin
      if (!core_in_reset_at(answer - 1)) begin
        return answer + 2;
      end
      if (core_notice_at(answer)) begin
        response = 2'b10;
        withdrawn = 1'b1;
        return answer + 2;
      end
    end
    return -1;
  endfunction

  // Keep the loads of each configuration register that a read may still
  // see, in order. A read taken at a reg_clk edge up to `last_old` sees the
  // value ahead of a load, one after `last_either` sees the load's value,
  // and one in between either. A load that may not have happened keeps both.
  typedef struct {
    bit [31:0] value;
    bit known;
    longint last_old;
    longint last_either;
    bit maybe;
  } config_load_t;

  config_load_t config_loads [bit [9:0]][$];
  longint config_reads_certain = 0;
  longint config_reads_either = 0;

  function automatic bit [31:0] config_mask(bit [9:0] word);
    case (word)
      10'h001: return 32'h0000_0001;
      10'h004: return 32'hFFFF_FFF8;
      10'h005: return 32'h0000_00FF;
      10'h006: return 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic void config_start();
    config_load_t unknown;
    unknown.value = 0;
    unknown.known = 1'b0;
    unknown.last_old = -1;
    unknown.last_either = -1;
    unknown.maybe = 1'b0;
    foreach (config_loads[word]) begin
      config_loads[word].delete();
    end
    for (int word = 1; word <= 6; word++) begin
      if (config_mask(10'(word)) != 0) begin
        config_loads[10'(word)].push_back(unknown);
      end
    end
  endfunction

  // fold loads that no read can still tell apart into the first entry
  function automatic void config_prune(bit [9:0] word, longint at_edge);
    while (config_loads[word].size() > 1 && config_loads[word][1].last_either < at_edge - 40) begin
      if (config_loads[word][1].maybe) begin
        config_loads[word][0].known = config_loads[word][0].known && config_loads[word][1].known &&
                                      config_loads[word][0].value == config_loads[word][1].value;
      end else begin
        config_loads[word][0].value = config_loads[word][1].value;
        config_loads[word][0].known = config_loads[word][1].known;
      end
      config_loads[word].delete(1);
    end
  endfunction

  // A write goes ahead of a reset whose window starts at the same edge,
  // since the core is never in reset at the edge that applies a write.
  function automatic void config_load(bit [9:0] word, config_load_t load, bit is_reset);
    int place;
    place = config_loads[word].size();
    while (place > 1 && (is_reset ? config_loads[word][place - 1].last_old > load.last_old
                                  : config_loads[word][place - 1].last_old >= load.last_old)) begin
      place = place - 1;
    end
    config_loads[word].insert(place, load);
    config_prune(word, load.last_old);
  endfunction

  function automatic void config_written(bit [9:0] word, bit [31:0] data, bit [3:0] strobe, longint last_old, longint last_either,
                                         bit maybe);
    config_load_t load;
    config_load_t previous;
    bit [31:0] lanes;
    int place;
    if (!config_loads.exists(word)) begin
      return;
    end
    place = config_loads[word].size();
    while (place > 1 && config_loads[word][place - 1].last_old >= last_old) begin
      place = place - 1;
    end
    previous = config_loads[word][place - 1];
    lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    load.value = ((previous.value & ~lanes) | (data & lanes)) & config_mask(word);
    load.known = previous.known || (config_mask(word) & ~lanes) == 0;
    load.last_old = last_old;
    load.last_either = last_either;
    load.maybe = maybe;
    config_load(word, load, 1'b0);
  endfunction

  // The core's registers take a reset at the 5th or 6th clk edge after the
  // fall of rst_n, or at the first in test mode, so a read up to the 5th
  // sees the old value. `at_edge` is the last clk edge before the fall.
  function automatic void config_reset(longint at_edge, bit bypass);
    config_load_t load;
    load.value = 0;
    load.known = 1'b1;
    load.last_old = bypass ? at_edge + 1 : at_edge + 5;
    load.last_either = bypass ? at_edge + 1 : at_edge + 6;
    load.maybe = 1'b0;
    foreach (config_loads[word]) begin
      config_load(word, load, 1'b1);
    end
  endfunction

  // judge a read of a configuration register taken at the reg_clk edge `at_edge`
  function automatic void config_read(bit [9:0] word, longint at_edge, bit [31:0] data);
    bit [31:0] allowed [$];
    bit known;
    bit found;
    string list;
    if (!config_loads.exists(word)) begin
      return;
    end
    known = config_loads[word][0].known;
    allowed.push_back(config_loads[word][0].value);
    for (int index = 1; index < config_loads[word].size(); index++) begin
      config_load_t load;
      load = config_loads[word][index];
      if (at_edge <= load.last_old) begin
        break;
      end
      if (at_edge > load.last_either && !load.maybe) begin
        allowed.delete();
        known = 1'b1;
      end
      allowed.push_back(load.value);
      known = known && load.known;
    end
    if (!known) begin
      return;
    end
    allowed = allowed.unique();
    found = 1'b0;
    list = "";
    foreach (allowed[index]) begin
      found = found || data == allowed[index];
      list = {list, $sformatf(" %08h", allowed[index])};
    end
    if (!found) begin
      fail($sformatf("register %03h read at edge %0d returned %08h, expected one of%s", {word, 2'b00}, at_edge, data, list));
    end
    if (allowed.size() > 1) begin
      config_reads_either = config_reads_either + 1;
    end else begin
      config_reads_certain = config_reads_certain + 1;
    end
  endfunction

endpackage
