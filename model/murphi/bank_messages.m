-- Remap bank message model

const
  PAGES : 2;
  WAYS : 2;
  PARKED : 2;
  SLOTS : 4;
  GROUPS : 2;
  READS : 2;
  FILLS : 2;
  UPDATES : 1;
  RESETS : 1;
  INVALIDATES : 1;
  ERRORS : 1;
  STRAYS : 1;

  -- Mutation selector for the failure runs of make model (0 is the design).
  -- 1 no same-page hold in the dispatch, 2 a fill overwrites an updated
  -- entry, 3 probes match only hits, 4 fills of cancelled reads survive a
  -- core reset, 5 a group closes to updates at its last release although
  -- its SRAM write waits, 6 updates skip groups whose fill has arrived,
  -- 7 a fill for an updated group is dropped, 8 updates are taken during
  -- the drain (release 2.1), 9 the drain loses an update taken before the
  -- hold and still counts it applied, 10 one release list per group across
  -- both ports and no pass (release 3.0.2), 11 a merge records no wait for
  -- the other port, 12 every parked request heads its port's list, 13 a
  -- merge waits for the oldest request of the other port.
  FAULT : 0;

type
  Page : scalarset(PAGES);
  Way : scalarset(WAYS);
  Slot : scalarset(SLOTS);
  Group : scalarset(GROUPS);
  Port : scalarset(2);
  ReadIndex : scalarset(READS);
  FillIndex : scalarset(FILLS);
  Version : 0..UPDATES;
  Rank : 0..SLOTS-1;
  Position : 0..PARKED-1;
  Count : 0..PARKED;

  SlotState : enum { Free, Waiting, Parked };

  -- Waiting is a request accepted at a port and not yet looked up. A parked
  -- request that joined behind a request of the other port waits for it
  -- (after) until it leaves or the bank passes that port.
  Request : record
    state : SlotState;
    port : Port;
    page : Page;
    rank : Rank;
    wait : boolean;
    after : Slot;
    passed : boolean;
  end;

  Line : record
    valid : boolean;
    page : Page;
    version : Version;
    tag_error : boolean;
    entry_error : boolean;
  end;

  MissGroup : record
    open : boolean;
    page : Page;
    read_sent : boolean;
    filled : boolean;
    updated : boolean;
    write_pending : boolean;
    entry : Version;
    members : array [Position] of Slot;
    count : Count;
  end;

  Read : record
    valid : boolean;
    page : Page;
  end;

  Fill : record
    valid : boolean;
    page : Page;
    version : Version;
  end;

  Phase : enum { Running, Draining };

  -- Work is the most steps that the bank and its environment can still
  -- take before the bank is idle, with the ports closed and no new update.
  Work : 0..6 * SLOTS + PARKED + 4 * GROUPS + 2 * READS + FILLS + 1 + ERRORS + STRAYS;

var
  requests : array [Slot] of Request;
  lines : array [Way] of Line;
  groups : array [Group] of MissGroup;
  reads : array [ReadIndex] of Read;
  fills : array [FillIndex] of Fill;
  update : Fill;
  phase : Phase;

  -- table contents and ghost state of the checks
  table : array [Page] of Version;
  applied : array [Page] of Version;
  answered : array [Page] of Version;

  updates_sent : 0..UPDATES;
  resets_done : 0..RESETS;
  invalidates_done : 0..INVALIDATES;
  errors_done : 0..ERRORS;
  strays_done : 0..STRAYS;

-- helpers

function live_count() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : Slot do
    if requests[s].state != Free then n := n + 1; end;
  end;
  return n;
end;

function parked_count() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : Slot do
    if requests[s].state = Parked then n := n + 1; end;
  end;
  return n;
end;

function hit_line(w : Way; p : Page) : boolean;
begin
  return lines[w].valid & !lines[w].tag_error & !lines[w].entry_error
         & lines[w].page = p;
end;

-- A probe takes a way whose tag field is good and names the page, whatever
-- its entry field holds, so a fill never adds a second way for the page.
function holds_page(w : Way; p : Page) : boolean;
begin
  if FAULT = 3 then return hit_line(w, p); end;
  return lines[w].valid & !lines[w].tag_error & lines[w].page = p;
end;

function cached(p : Page) : boolean;
begin
  return exists w : Way do holds_page(w, p) endexists;
end;

function spare_line(w : Way) : boolean;
begin
  return !lines[w].valid | lines[w].tag_error | lines[w].entry_error;
end;

function open_group(p : Page) : boolean;
begin
  return exists g : Group do groups[g].open & groups[g].page = p endexists;
end;

function filled_page(p : Page) : boolean;
begin
  return exists g : Group do groups[g].open & groups[g].page = p & groups[g].filled endexists;
end;

-- an older request of port q for the page of s is still parked
function parked_before(s : Slot; q : Port) : boolean;
begin
  return exists t : Slot do
           t != s & requests[t].state = Parked & requests[t].port = q
           & requests[t].page = requests[s].page & requests[t].rank < requests[s].rank
         endexists;
end;

-- The members of a group are kept in acceptance order, so a request heads
-- its port's list when no member ahead of it has its port.
function heads_list(s : Slot) : boolean;
begin
  for g : Group do
    if groups[g].open & groups[g].page = requests[s].page then
      for i : Position do
        if i < groups[g].count then
          if groups[g].members[i] = s then return true; end;
          if FAULT = 10
             | (FAULT != 12 & requests[groups[g].members[i]].port = requests[s].port) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function releasable(s : Slot) : boolean;
begin
  return requests[s].state = Parked & filled_page(requests[s].page)
         & !requests[s].wait & heads_list(s);
end;

-- The bank may pass a port that shows a release. A release takes a turn of
-- its port, and the model has no response ports and leaves any number of
-- steps between turns, so the 32 counted cycles (a release pending, no
-- turn, the response port refusing an answer) can end at any step.
function pass_possible(p : Port) : boolean;
begin
  return FAULT != 10
         & exists s : Slot do releasable(s) & requests[s].port = p endexists;
end;

-- the dispatch's idle: no request, group or update left in the bank
function bank_idle() : boolean;
begin
  return live_count() = 0
         & !(exists g : Group do groups[g].open endexists)
         & !update.valid;
end;

-- A request still to be looked up can lead a group, so it counts its
-- lookup, the group's read, table read, fill and write, and its release.
-- A parked request that waits for the other port counts the pass as well.
function drain_work() : Work;
var n : Work;
begin
  n := 0;
  for s : Slot do
    if requests[s].state = Waiting then n := n + 6; end;
    if requests[s].state = Parked then n := n + 1; end;
    if requests[s].state = Parked & requests[s].wait then n := n + 1; end;
  end;
  for g : Group do
    if groups[g].open & !groups[g].read_sent then n := n + 3; end;
    if groups[g].open & (!groups[g].filled | groups[g].write_pending) then n := n + 1; end;
  end;
  for r : ReadIndex do
    if reads[r].valid then n := n + 2; end;
  end;
  for f : FillIndex do
    if fills[f].valid then n := n + 1; end;
  end;
  if update.valid then n := n + 1; end;
  n := n + (ERRORS - errors_done) + (STRAYS - strays_done);
  return n;
end;

-- Check that a step taken during the drain lowers the work left. The drain
-- then ends within the work that was left at the command, however many
-- updates the update source offers.
procedure drain_step(before : Work);
begin
  if phase = Draining then
    assert drain_work() < before "drain outlasts its bound";
  end;
end;

procedure clear_request(s : Slot);
var r : Rank;
begin
  r := requests[s].rank;
  undefine requests[s];
  requests[s].state := Free;
  for t : Slot do
    if requests[t].state != Free & requests[t].rank > r then
      requests[t].rank := requests[t].rank - 1;
    end;
  end;
end;

procedure close_group(g : Group);
begin
  undefine groups[g];
  groups[g].open := false;
  groups[g].read_sent := false;
  groups[g].filled := false;
  groups[g].updated := false;
  groups[g].write_pending := false;
  groups[g].count := 0;
end;

procedure clear_line(w : Way);
begin
  undefine lines[w];
  lines[w].valid := false;
  lines[w].tag_error := false;
  lines[w].entry_error := false;
end;

-- check an answer as it leaves the bank
procedure answer(s : Slot; v : Version);
var p : Page;
begin
  p := requests[s].page;
  assert v >= applied[p] "answer older than an applied update";
  assert v >= answered[p] "answers for a page go back in version";
  answered[p] := v;
  clear_request(s);
end;

startstate "reset"
begin
  for s : Slot do
    undefine requests[s];
    requests[s].state := Free;
  end;
  for w : Way do clear_line(w); end;
  for g : Group do close_group(g); end;
  for r : ReadIndex do
    undefine reads[r];
    reads[r].valid := false;
  end;
  for f : FillIndex do
    undefine fills[f];
    fills[f].valid := false;
  end;
  undefine update;
  update.valid := false;
  phase := Running;
  for p : Page do
    table[p] := 0;
    applied[p] := 0;
    answered[p] := 0;
  end;
  updates_sent := 0;
  resets_done := 0;
  invalidates_done := 0;
  errors_done := 0;
  strays_done := 0;
end;

-- accept a request into the port's skid entry
ruleset q : Port; p : Page do
  rule "accept"
    phase = Running
    & !(exists s : Slot do requests[s].state = Waiting & requests[s].port = q endexists)
    & (exists s : Slot do requests[s].state = Free endexists)
  ==>
  var n : 0..SLOTS;
  var done : boolean;
  var work : Work;
  begin
    work := drain_work();
    n := live_count();
    done := false;
    for s : Slot do
      if !done & requests[s].state = Free then
        requests[s].state := Waiting;
        requests[s].port := q;
        requests[s].page := p;
        requests[s].rank := n;
        done := true;
      end;
    end;
    drain_step(work);
  end;
end;

-- dispatch and look up, one at a time
ruleset s : Slot do
  rule "lookup"
    requests[s].state = Waiting
    & parked_count() < PARKED
    & (FAULT = 1
       | !(exists t : Slot do
             requests[t].state = Waiting & requests[t].port != requests[s].port
             & requests[t].page = requests[s].page & requests[t].rank < requests[s].rank
           endexists))
  ==>
  var p : Page;
  var done : boolean;
  var work : Work;
  begin
    work := drain_work();
    p := requests[s].page;
    assert !(exists t : Slot do
               requests[t].state = Waiting & requests[t].page = p
               & requests[t].rank < requests[s].rank
             endexists) "lookup overtakes an older request for its page";

    done := false;

    -- answer a hit
    for w : Way do
      if !done & hit_line(w, p) then
        answer(s, lines[w].version);
        done := true;
      end;
    end;

    -- join the open group of the page, behind the youngest member of the
    -- other port
    for g : Group do
      if !done & groups[g].open & groups[g].page = p then
        assert groups[g].count < PARKED "group overflow";
        requests[s].wait := false;
        requests[s].passed := false;
        for i : Position do
          if i < groups[g].count & FAULT != 10 & FAULT != 11
             & requests[groups[g].members[i]].port != requests[s].port
             & !(FAULT = 13 & requests[s].wait) then
            requests[s].wait := true;
            requests[s].after := groups[g].members[i];
          end;
        end;
        groups[g].members[groups[g].count] := s;
        groups[g].count := groups[g].count + 1;
        requests[s].state := Parked;
        done := true;
      end;
    end;

    -- lead a new group
    for g : Group do
      if !done & !groups[g].open then
        groups[g].open := true;
        groups[g].page := p;
        groups[g].members[0] := s;
        groups[g].count := 1;
        requests[s].state := Parked;
        requests[s].wait := false;
        requests[s].passed := false;
        done := true;
      end;
    end;
    assert done "no free group";
    drain_step(work);
  end;
end;

-- send the table read of a new group
ruleset g : Group do
  rule "send read"
    groups[g].open & !groups[g].read_sent
    & (exists r : ReadIndex do !reads[r].valid endexists)
  ==>
  var done : boolean;
  var work : Work;
  begin
    work := drain_work();
    done := false;
    for r : ReadIndex do
      if !done & !reads[r].valid then
        reads[r].valid := true;
        reads[r].page := groups[g].page;
        done := true;
      end;
    end;
    groups[g].read_sent := true;
    drain_step(work);
  end;
end;

-- serve table reads in any order
ruleset r : ReadIndex; f : FillIndex do
  rule "table read"
    reads[r].valid & !fills[f].valid
  ==>
  var work : Work;
  begin
    work := drain_work();
    fills[f].valid := true;
    fills[f].page := reads[r].page;
    fills[f].version := table[reads[r].page];
    undefine reads[r];
    reads[r].valid := false;
    drain_step(work);
  end;
end;

-- set the entry of the group waiting for a fill, else drop the fill
procedure take_fill(p : Page; v : Version);
begin
  for g : Group do
    if groups[g].open & groups[g].page = p & !groups[g].filled
       & !(FAULT = 7 & groups[g].updated) then
      if !groups[g].updated | FAULT = 2 then
        groups[g].entry := v;
      end;
      groups[g].filled := true;
      groups[g].write_pending := true;
    end;
  end;
end;

ruleset f : FillIndex do
  rule "fill"
    fills[f].valid
  ==>
  var work : Work;
  begin
    work := drain_work();
    assert FAULT = 4
      | exists g : Group do
          groups[g].open & groups[g].page = fills[f].page & !groups[g].filled
        endexists "fill without its group";
    take_fill(fills[f].page, fills[f].version);
    undefine fills[f];
    fills[f].valid := false;
    drain_step(work);
  end;
end;

-- A stray fill is legal only while no read of its page is open, because
-- the bank takes any fill of its page as the answer to an open read.
ruleset p : Page; v : Version do
  rule "stray fill"
    strays_done < STRAYS & v <= table[p]
    & !(exists g : Group do groups[g].open & groups[g].page = p & !groups[g].filled endexists)
  ==>
  var work : Work;
  begin
    work := drain_work();
    strays_done := strays_done + 1;
    take_fill(p, v);
    drain_step(work);
  end;
end;

-- probe and write a fill in one SRAM operation
ruleset g : Group; w : Way do
  rule "fill write"
    groups[g].open & groups[g].write_pending
    & (holds_page(w, groups[g].page)
       | (!cached(groups[g].page)
          & (spare_line(w) | !(exists x : Way do spare_line(x) endexists))))
  ==>
  var work : Work;
  begin
    work := drain_work();
    lines[w].valid := true;
    lines[w].page := groups[g].page;
    lines[w].version := groups[g].entry;
    lines[w].tag_error := false;
    lines[w].entry_error := false;
    groups[g].write_pending := false;
    if groups[g].count = 0 then close_group(g); end;
    drain_step(work);
  end;
end;

-- Write the table, then send the update. The update port takes none while
-- invalidate-all drains, and updates taken before the hold still arrive.
ruleset p : Page do
  rule "send update"
    updates_sent < UPDATES & !update.valid
    & (phase = Running | FAULT = 8)
  ==>
  var work : Work;
  begin
    work := drain_work();
    table[p] := table[p] + 1;
    update.valid := true;
    update.page := p;
    update.version := table[p];
    updates_sent := updates_sent + 1;
    drain_step(work);
  end;
end;

rule "apply update"
  update.valid
==>
var p : Page;
var lost : boolean;
var work : Work;
begin
  work := drain_work();
  p := update.page;
  lost := FAULT = 9 & phase = Draining;
  for g : Group do
    if !lost & groups[g].open & groups[g].page = p
       & !(FAULT = 5 & groups[g].count = 0)
       & !(FAULT = 6 & groups[g].filled) then
      groups[g].entry := update.version;
      groups[g].updated := true;
    end;
  end;
  for w : Way do
    if !lost & holds_page(w, p) then
      lines[w].version := update.version;
      lines[w].entry_error := false;
    end;
  end;
  assert applied[p] <= update.version "updates applied out of order";
  applied[p] := update.version;
  undefine update;
  update.valid := false;
  drain_step(work);
end;

-- Release a request that heads its port's list and waits for no request
-- of the other port, on a turn of its port. A held port takes no turn, so
-- its requests stay parked for as long as this rule does not fire for them.
ruleset g : Group; i : Position do
  rule "release"
    groups[g].open & groups[g].filled & i < groups[g].count
    & releasable(groups[g].members[i])
  ==>
  var s : Slot;
  var work : Work;
  begin
    work := drain_work();
    s := groups[g].members[i];
    assert !(exists t : Slot do
               requests[t].state != Free & t != s & requests[t].page = requests[s].page
               & requests[t].port = requests[s].port & requests[t].rank < requests[s].rank
             endexists) "release overtakes an older request of its port";
    assert requests[s].passed
      | !(exists t : Slot do
            requests[t].state != Free & requests[t].page = requests[s].page
            & requests[t].port != requests[s].port & requests[t].rank < requests[s].rank
          endexists) "release overtakes the other port without a pass";

    -- end the waits recorded on the leaving request
    for t : Slot do
      if requests[t].state = Parked & t != s & requests[t].wait & requests[t].after = s then
        requests[t].wait := false;
        undefine requests[t].after;
      end;
    end;
    answer(s, groups[g].entry);

    -- forget a pass once no older request of the other port is left
    for t : Slot do
      if requests[t].state = Parked & requests[t].passed
         & !(exists u : Slot do
               requests[u].state != Free & requests[u].page = requests[t].page
               & requests[u].port != requests[t].port & requests[u].rank < requests[t].rank
             endexists) then
        requests[t].passed := false;
      end;
    end;

    for j : Position do
      if j >= i & j + 1 < groups[g].count then
        groups[g].members[j] := groups[g].members[j + 1];
      end;
    end;
    groups[g].count := groups[g].count - 1;
    undefine groups[g].members[groups[g].count];
    if groups[g].count = 0 & !groups[g].write_pending then close_group(g); end;
    drain_step(work);
  end;
end;

-- Pass a port. Every filled request of the other port stops waiting for
-- it for good, and the passed requests leave later in their own order.
ruleset p : Port do
  rule "pass"
    pass_possible(p)
    & exists s : Slot do
        requests[s].state = Parked & requests[s].port != p & requests[s].wait
        & filled_page(requests[s].page)
      endexists
  ==>
  var work : Work;
  begin
    work := drain_work();
    for s : Slot do
      if requests[s].state = Parked & requests[s].port != p & filled_page(requests[s].page) then
        if parked_before(s, p) then requests[s].passed := true; end;
        requests[s].wait := false;
        undefine requests[s].after;
      end;
    end;
    drain_step(work);
  end;
end;

-- Reset the core. The table side is reset with it, so its reads and the
-- fills on their way are lost, and requests in flight are never answered.
rule "core reset"
  resets_done < RESETS
==>
begin
  resets_done := resets_done + 1;
  for s : Slot do
    undefine requests[s];
    requests[s].state := Free;
  end;
  for w : Way do clear_line(w); end;
  for g : Group do close_group(g); end;
  for r : ReadIndex do
    undefine reads[r];
    reads[r].valid := false;
  end;
  if FAULT != 4 then
    for f : FillIndex do
      undefine fills[f];
      fills[f].valid := false;
    end;
  end;
  undefine update;
  update.valid := false;
  phase := Running;
end;

-- close the ports for invalidate-all, drain, then sweep
rule "invalidate all"
  phase = Running & invalidates_done < INVALIDATES
==>
begin
  invalidates_done := invalidates_done + 1;
  phase := Draining;
end;

rule "sweep"
  phase = Draining & bank_idle()
==>
begin
  for w : Way do clear_line(w); end;
  phase := Running;
end;

ruleset w : Way; tag : boolean do
  rule "parity error"
    errors_done < ERRORS & lines[w].valid
  ==>
  var work : Work;
  begin
    work := drain_work();
    errors_done := errors_done + 1;
    if tag then
      lines[w].tag_error := true;
    else
      lines[w].entry_error := true;
    end;
    drain_step(work);
  end;
end;

-- check ownership and data

invariant "page in two ways"
  forall x : Way do forall y : Way do
    x != y & lines[x].valid & lines[y].valid & !lines[x].tag_error & !lines[y].tag_error
    -> lines[x].page != lines[y].page
  endforall endforall;

invariant "cached entry older than an applied update"
  forall w : Way do
    hit_line(w, lines[w].page) -> lines[w].version >= applied[lines[w].page]
  endforall;

invariant "two groups for one page"
  forall x : Group do forall y : Group do
    x != y & groups[x].open & groups[y].open -> groups[x].page != groups[y].page
  endforall endforall;

invariant "parked request outside its group"
  forall s : Slot do
    requests[s].state = Parked
    -> exists g : Group do
         groups[g].open & groups[g].page = requests[s].page
         & exists i : Position do i < groups[g].count & groups[g].members[i] = s endexists
       endexists
  endforall;

-- A filled request can leave on a turn of its own port, or waits for an
-- older request of its own port, or for a pass of the other port. None of
-- these needs a release of the other port, so holding it stops no request
-- of this port.
invariant "request stuck behind the other port"
  forall s : Slot do
    requests[s].state = Parked & filled_page(requests[s].page)
    -> releasable(s) | parked_before(s, requests[s].port)
       | (requests[s].wait
          & exists p : Port do p != requests[s].port & pass_possible(p) endexists)
  endforall;

invariant "waiting group without a request"
  forall g : Group do
    groups[g].open & !groups[g].filled -> groups[g].count > 0
  endforall;

-- check progress

liveness "every request answered"
  live_count() = 0;

liveness "invalidate-all completes"
  phase = Running;
