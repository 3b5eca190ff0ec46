-- Remap bank pipeline model

const
  PAGES : 2;
  WAYS : 2;
  PARKED : 3;
  GROUPS : 2;
  READS : 2;
  UPDATES : 2;
  INVALIDATES : 1;

  -- Close rule beyond the plan: 0 none, 1 a group does not close while the
  -- lookup in E4 matches it, 2 a lookup joins its matched group only if the
  -- group is still open at E6, else it leads a new one.
  CLOSE_RULE : 2;

  -- Mutation selector for the failure runs of make model (0 is the design).
  -- 1 no allocation bypass, 2 no upd_done delay after a write, 3 the fill
  -- write takes the entry seen at the fill, 4 updates skip a group whose
  -- last request has left while its SRAM write waits, 5 lookups do not get
  -- the SRAM first, 6 a fill for an updated group is dropped, 7 no hold,
  -- 8 updates are taken during the drain (release 2.1), 9 the bank leaves
  -- an update in its input register while the drain lasts.
  FAULT : 0;

type
  Page : scalarset(PAGES);
  Way : 0..WAYS-1;
  Group : scalarset(GROUPS);
  ReadIndex : scalarset(READS);
  Version : 0..UPDATES;
  Count : 0..PARKED;

  Stage : record
    valid : boolean;
    page : Page;
    hit : boolean;
    version : Version;
    matched : boolean;
    group : Group;
  end;

  Line : record
    valid : boolean;
    page : Page;
    version : Version;
  end;

  MissGroup : record
    open : boolean;
    page : Page;
    filled : boolean;
    updated : boolean;
    write_pending : boolean;
    entry : Version;
    fill_entry : Version;
    count : Count;
  end;

  Read : record
    valid : boolean;
    served : boolean;
    page : Page;
    version : Version;
  end;

  Input : record
    valid : boolean;
    page : Page;
    version : Version;
  end;

  Operation : enum { Idle, FillWrite, UpdateWrite };
  Phase : enum { Running, Draining };

  -- Work is the most steps that the bank and its environment can still
  -- take before the bank is idle, with the ports closed and no new update.
  Work : 0..24 + GROUPS * (2 + PARKED) + 3 * READS + 5;

var
  e3 : Stage;
  e4 : Stage;
  e5 : Stage;
  allocated : Input;
  allocated_group : Group;
  lines : array [Way] of Line;
  victim : Way;
  groups : array [Group] of MissGroup;
  reads : array [ReadIndex] of Read;
  fill : Input;
  update : Input;
  grant : boolean;

  -- one SRAM operation at a time, a probe then its write
  operation : Operation;
  target_group : Group;
  target_way : Way;
  done_pending : boolean;
  done_page : Page;
  done_version : Version;

  phase : Phase;

  -- table contents and ghost state of the checks
  table : array [Page] of Version;
  applied : array [Page] of Version;
  updates_sent : 0..UPDATES;
  invalidates_done : 0..INVALIDATES;

-- helpers

procedure clear_stage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_input(var i : Input);
begin
  undefine i;
  i.valid := false;
end;

procedure close_group(g : Group);
begin
  undefine groups[g];
  groups[g].open := false;
  groups[g].filled := false;
  groups[g].updated := false;
  groups[g].write_pending := false;
  groups[g].count := 0;
end;

function parked() : 0..GROUPS*PARKED;
var n : 0..GROUPS*PARKED;
begin
  n := 0;
  for g : Group do
    if groups[g].open then n := n + groups[g].count; end;
  end;
  return n;
end;

function in_flight() : 0..3;
var n : 0..3;
begin
  n := 0;
  if e3.valid then n := n + 1; end;
  if e4.valid then n := n + 1; end;
  if e5.valid then n := n + 1; end;
  return n;
end;

function releasable(g : Group) : boolean;
begin
  return groups[g].open & groups[g].filled & groups[g].count > 0;
end;

function idle() : boolean;
begin
  return in_flight() = 0
         & !(exists g : Group do groups[g].open endexists)
         & operation = Idle & !done_pending & !update.valid & !fill.valid;
end;

-- A lookup in flight counts its edges to E6 and, as leader of a new group,
-- the group's table read, fill, fill capture, probe, write and release.
function drain_work() : Work;
var n : Work;
begin
  n := 0;
  if e3.valid then n := n + 9; end;
  if e4.valid then n := n + 8; end;
  if e5.valid then n := n + 7; end;
  for r : ReadIndex do
    if reads[r].valid & !reads[r].served then n := n + 3; end;
    if reads[r].valid & reads[r].served then n := n + 2; end;
  end;
  if fill.valid then n := n + 1; end;
  for g : Group do
    if groups[g].open then
      if operation = FillWrite & target_group = g then
        n := n + 1;
      elsif !groups[g].filled | groups[g].write_pending then
        n := n + 2;
      end;
      n := n + groups[g].count;
    end;
  end;
  if update.valid & operation = UpdateWrite then n := n + 2; end;
  if update.valid & operation != UpdateWrite then n := n + 3; end;
  if done_pending then n := n + 1; end;
  return n;
end;

-- The bank has a step of its own at the next edge unless it waits for the
-- table or for the grant of a release.
function bank_busy() : boolean;
begin
  return in_flight() > 0 | fill.valid | operation != Idle | done_pending
         | update.valid
         | (exists g : Group do groups[g].open & groups[g].write_pending endexists)
         | (grant & exists g : Group do releasable(g) endexists);
end;

-- Check that a step taken during the drain lowers the work left. An edge
-- at which the bank only waits may leave it as it is. The drain then ends
-- within the work left at the command, plus the waits for the table and
-- the grants, however many updates the update source offers.
procedure drain_step(before : Work; waiting : boolean);
begin
  if phase = Draining then
    assert drain_work() < before | (waiting & drain_work() = before)
      "drain outlasts its bound";
  end;
end;

procedure check_answer(p : Page; v : Version);
begin
  assert v >= applied[p] "answer older than an applied update";
end;

startstate "reset"
begin
  clear_stage(e3);
  clear_stage(e4);
  clear_stage(e5);
  clear_input(allocated);
  undefine allocated_group;
  for w : Way do
    undefine lines[w];
    lines[w].valid := false;
  end;
  victim := 0;
  for g : Group do close_group(g); end;
  for r : ReadIndex do
    undefine reads[r];
    reads[r].valid := false;
    reads[r].served := false;
  end;
  clear_input(fill);
  clear_input(update);
  grant := false;
  operation := Idle;
  undefine target_group;
  undefine target_way;
  done_pending := false;
  undefine done_page;
  undefine done_version;
  phase := Running;
  for p : Page do
    table[p] := 0;
    applied[p] := 0;
  end;
  updates_sent := 0;
  invalidates_done := 0;
end;

-- environment between clock edges

-- Write the table, then send the update. The update port takes none from
-- the invalidate-all command until the sweep starts, and an update taken
-- before the command still reaches the bank.
ruleset p : Page do
  rule "send update"
    updates_sent < UPDATES & !update.valid
    & (phase = Running | FAULT = 8)
  ==>
  var work : Work;
  begin
    if phase = Draining then work := drain_work(); end;
    table[p] := table[p] + 1;
    update.valid := true;
    update.page := p;
    update.version := table[p];
    updates_sent := updates_sent + 1;
    drain_step(work, false);
  end;
end;

ruleset r : ReadIndex do
  rule "table read"
    reads[r].valid & !reads[r].served
  ==>
  var work : Work;
  begin
    if phase = Draining then work := drain_work(); end;
    reads[r].served := true;
    reads[r].version := table[reads[r].page];
    drain_step(work, false);
  end;

  rule "fill arrives"
    reads[r].valid & reads[r].served & !fill.valid
  ==>
  var work : Work;
  begin
    if phase = Draining then work := drain_work(); end;
    fill.valid := true;
    fill.page := reads[r].page;
    fill.version := reads[r].version;
    undefine reads[r];
    reads[r].valid := false;
    reads[r].served := false;
    drain_step(work, false);
  end;
end;

rule "invalidate all"
  phase = Running & invalidates_done < INVALIDATES
==>
begin
  invalidates_done := invalidates_done + 1;
  phase := Draining;
end;

-- advance the bank by one clock edge

ruleset take : boolean; lookup_page : Page; give : boolean; chosen : Group; fill_first : boolean do
  rule "clock"
    (take -> phase = Running & (PARKED - parked() > in_flight() | FAULT = 7))
    & (grant & (exists g : Group do releasable(g) endexists) -> releasable(chosen))
  ==>
  var next3 : Stage;
  var next4 : Stage;
  var next5 : Stage;
  var next_allocated : Input;
  var next_group : Group;
  var sram_free : boolean;
  var done : boolean;
  var g : Group;
  var w : Way;
  var held : boolean;
  var done_due : boolean;
  var work : Work;
  var waiting : boolean;
  begin
    if phase = Draining then
      work := drain_work();
      waiting := !bank_busy();
    end;
    done_due := done_pending;
    clear_stage(next3);
    clear_stage(next4);
    clear_stage(next5);
    clear_input(next_allocated);
    undefine next_group;

    -- take the E5 compare and page match of the lookup in E4, before any
    -- change at this edge
    if e4.valid then
      next5 := e4;
      next5.matched := false;
      for h : Group do
        if groups[h].open & groups[h].page = e4.page then
          next5.matched := true;
          next5.group := h;
        end;
      end;
    end;

    -- decide at E6
    if e5.valid then
      if e5.hit then
        check_answer(e5.page, e5.version);
      elsif e5.matched & (CLOSE_RULE != 2 | groups[e5.group].open) then
        assert groups[e5.group].open & groups[e5.group].page = e5.page
          "merge into a closed group";
        assert groups[e5.group].count < PARKED "group overflow";
        groups[e5.group].count := groups[e5.group].count + 1;
      elsif allocated.valid & allocated.page = e5.page & FAULT != 1 then
        groups[allocated_group].count := groups[allocated_group].count + 1;
      else
        done := false;
        for h : Group do
          if !done & !groups[h].open then
            groups[h].open := true;
            groups[h].page := e5.page;
            groups[h].count := 1;
            next_allocated.valid := true;
            next_allocated.page := e5.page;
            next_group := h;
            done := true;
          end;
        end;
        assert done "no free group";
        done := false;
        for r : ReadIndex do
          if !done & !reads[r].valid then
            reads[r].valid := true;
            reads[r].served := false;
            reads[r].page := e5.page;
            done := true;
          end;
        end;
        assert done "no free table read";
      end;
    end;

    -- read the SRAM for the lookup in E3
    sram_free := !e3.valid | FAULT = 5;
    if e3.valid then
      next4.valid := true;
      next4.page := e3.page;
      next4.hit := false;
      for x : Way do
        if lines[x].valid & lines[x].page = e3.page then
          assert !next4.hit "two ways hit";
          next4.hit := true;
          next4.version := lines[x].version;
        end;
      end;
    end;

    -- capture a lookup at E3
    if take then
      next3.valid := true;
      next3.page := lookup_page;
    end;

    -- release on a captured grant, reading the entry register
    if grant & releasable(chosen) then
      check_answer(groups[chosen].page, groups[chosen].entry);
      groups[chosen].count := groups[chosen].count - 1;
    end;
    grant := give;

    -- take a fill from the table
    if fill.valid then
      assert exists h : Group do
               groups[h].open & groups[h].page = fill.page & !groups[h].filled
             endexists "fill without its group";
      for h : Group do
        if groups[h].open & groups[h].page = fill.page & !groups[h].filled
           & !(FAULT = 6 & groups[h].updated) then
          if !groups[h].updated then
            groups[h].entry := fill.version;
          end;
          groups[h].fill_entry := fill.version;
          groups[h].filled := true;
          groups[h].write_pending := true;
        end;
      end;
      clear_input(fill);
    end;

    -- do SRAM work in a cycle without a lookup
    if sram_free then
      if operation = FillWrite then
        lines[target_way].valid := true;
        lines[target_way].page := groups[target_group].page;
        if FAULT = 3 then
          lines[target_way].version := groups[target_group].fill_entry;
        else
          lines[target_way].version := groups[target_group].entry;
        end;
        groups[target_group].write_pending := false;
        operation := Idle;
        undefine target_group;
        undefine target_way;
      elsif operation = UpdateWrite then
        lines[target_way].version := update.version;
        done_pending := true;
        done_page := update.page;
        done_version := update.version;
        if FAULT = 2 then
          applied[update.page] := update.version;
          done_pending := false;
        end;
        clear_input(update);
        operation := Idle;
        undefine target_way;
      elsif phase = Draining & idle() then
        for x : Way do
          undefine lines[x];
          lines[x].valid := false;
        end;
        phase := Running;
      else
        -- choose the next probe
        done := false;
        for h : Group do
          if !done & groups[h].open & groups[h].write_pending
             & (fill_first | !update.valid) then
            done := true;
            g := h;
          end;
        end;
        if done then
          -- probe for a fill, taking the page's way, else an invalid way,
          -- else the victim
          held := false;
          for x : Way do
            if lines[x].valid & lines[x].page = groups[g].page then
              held := true;
              w := x;
            end;
          end;
          if !held then
            for x : Way do
              if !held & !lines[x].valid then
                held := true;
                w := x;
              end;
            end;
          end;
          if !held then
            w := victim;
            victim := (victim + 1) % WAYS;
          end;
          operation := FillWrite;
          target_group := g;
          target_way := w;
        elsif update.valid & !(FAULT = 9 & phase = Draining) then
          -- probe for an update, setting the group entry now and the way
          -- in a later cycle
          for h : Group do
            if groups[h].open & groups[h].page = update.page
               & !(FAULT = 4 & groups[h].count = 0) then
              groups[h].entry := update.version;
              groups[h].updated := true;
            end;
          end;
          held := false;
          for x : Way do
            if lines[x].valid & lines[x].page = update.page then
              held := true;
              w := x;
            end;
          end;
          if held then
            operation := UpdateWrite;
            target_way := w;
          else
            assert applied[update.page] <= update.version "updates applied out of order";
            applied[update.page] := update.version;
            clear_input(update);
          end;
        end;
      end;
    end;

    -- close groups whose last request has left and whose write is done
    for h : Group do
      if groups[h].open & groups[h].filled & groups[h].count = 0
         & !groups[h].write_pending
         & !(CLOSE_RULE = 1 & e4.valid & e4.page = groups[h].page) then
        close_group(h);
      end;
    end;

    -- send upd_done one edge after the write
    if done_due then
      assert applied[done_page] <= done_version "updates applied out of order";
      applied[done_page] := done_version;
      done_pending := false;
      undefine done_page;
      undefine done_version;
    end;

    e3 := next3;
    e4 := next4;
    e5 := next5;
    allocated := next_allocated;
    if next_allocated.valid then
      allocated_group := next_group;
    else
      undefine allocated_group;
    end;
    drain_step(work, waiting);
  end;
end;

-- check ownership and data

invariant "page in two ways"
  forall x : Way do forall y : Way do
    x < y & lines[x].valid & lines[y].valid -> lines[x].page != lines[y].page
  endforall endforall;

invariant "cached entry older than an applied update"
  forall w : Way do
    lines[w].valid -> lines[w].version >= applied[lines[w].page]
  endforall;

invariant "two groups for one page"
  forall x : Group do forall y : Group do
    x != y & groups[x].open & groups[y].open -> groups[x].page != groups[y].page
  endforall endforall;

invariant "parked entries overflow"
  parked() <= PARKED;

-- check progress

liveness "every request answered"
  in_flight() = 0 & parked() = 0;

liveness "invalidate-all completes"
  phase = Running;
