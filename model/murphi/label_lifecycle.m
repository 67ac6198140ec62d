-- ====================================================================
-- label_lifecycle.m
-- Label, closure and pixel chain lifecycle messages
-- ====================================================================

-- ====================================================================
-- Sizes
-- ====================================================================

const
  COLUMNS        : 4;
  BANKS          : 3;
  BANK_LABELS    : (COLUMNS + 1) / 2;
  LABELS         : BANKS * BANK_LABELS;
  ENTRIES        : 4;
  STORE_LIMIT    : 2;
  COUNT_MAX      : 3;
  JOIN_SLOTS     : 4;
  JOIN_RESERVE   : 3;
  CLOSURE_SLOTS  : 2;

  -- Columns after a close message within which the resolver releases
  -- the label. One row less one column stands for the 8 cycles of a
  -- 134-column row.
  RELEASE_COLUMNS : COLUMNS - 1;

  -- Set false to hand a closed cluster on without waiting for the joins
  -- issued before its closure.
  WAIT_FOR_JOINS : true;

-- ====================================================================
-- Types
-- ====================================================================

type
  column_t   : 0 .. COLUMNS - 1;
  bank_t     : 0 .. BANKS - 1;
  label_t    : 0 .. LABELS - 1;
  entries_t  : 0 .. ENTRIES;
  count_t    : 0 .. COUNT_MAX;
  deadline_t : 0 .. RELEASE_COLUMNS;
  tag_t      : 0 .. CLOSURE_SLOTS - 1;

  -- A join belongs to a live label, a closure tag or the garbage chain
  owner_t    : 0 .. LABELS + CLOSURE_SLOTS;

  state_t : enum {
    FREE,       -- in its bank, may be allocated
    OPEN,       -- its run is being extended in the current row
    ENDED,      -- run done, root of a current-row cluster
    WAITING,    -- root of a previous-row cluster, may continue or close
    CLOSING     -- closed, entry being read out to the closure queue
  };

  cluster_t : record
    count   : count_t;
    stored  : entries_t;
    dropped : boolean;
  end;

  closure_t : record
    cluster     : cluster_t;
    no_record   : boolean;
    tag         : tag_t;
    joins_ahead : 0 .. JOIN_SLOTS;
  end;

-- ====================================================================
-- State
-- ====================================================================

var
  bank   : bank_t;
  column : column_t;

  previous      : array [column_t] of label_t;
  current       : array [column_t] of label_t;
  previous_last : array [column_t] of boolean;
  current_last  : array [column_t] of boolean;
  next_label    : 0 .. BANK_LABELS;

  state    : array [label_t] of state_t;
  deadline : array [label_t] of deadline_t;
  cluster  : array [label_t] of cluster_t;

  -- pixel list, join queue and garbage chain
  free_entries : entries_t;
  joins        : array [0 .. JOIN_SLOTS - 1] of owner_t;
  join_count   : 0 .. JOIN_SLOTS;
  garbage      : entries_t;

  -- closure queue and peak-and-split
  closures      : array [0 .. CLOSURE_SLOTS - 1] of closure_t;
  closure_count : 0 .. CLOSURE_SLOTS;
  tag_used      : array [tag_t] of boolean;
  walking       : boolean;
  walk_left     : entries_t;

-- ====================================================================
-- Functions
-- ====================================================================

function bank_of(l : label_t) : bank_t;
begin
  return l / BANK_LABELS;
end;

function saturate(value : 0 .. 2 * COUNT_MAX) : count_t;
begin
  if value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

function joins_of(owner : owner_t) : 0 .. JOIN_SLOTS;
var
  n : 0 .. JOIN_SLOTS;
begin
  n := 0;
  for k := 0 to JOIN_SLOTS - 1 do
    if k < join_count then
      if joins[k] = owner then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure retag_joins(old : owner_t; new : owner_t);
begin
  for k := 0 to JOIN_SLOTS - 1 do
    if k < join_count then
      if joins[k] = old then
        joins[k] := new;
      end;
    end;
  end;
end;

procedure push_join(owner : owner_t);
begin
  assert join_count < JOIN_SLOTS "join queue overflow";
  joins[join_count] := owner;
  join_count := join_count + 1;
end;

procedure pop_join();
begin
  for k := 0 to JOIN_SLOTS - 2 do
    if k + 1 < join_count then
      joins[k] := joins[k + 1];
    else
      undefine joins[k];
    end;
  end;
  undefine joins[JOIN_SLOTS - 1];
  join_count := join_count - 1;
end;

function garbage_owner() : owner_t;
begin
  return LABELS + CLOSURE_SLOTS;
end;

procedure release(l : label_t);
begin
  state[l] := FREE;
  undefine deadline[l];
  undefine cluster[l];
end;

-- ====================================================================
-- Messages
-- ====================================================================

procedure allocate(l : label_t);
begin
  assert state[l] = FREE "allocate: label is not free";
  state[l] := OPEN;
  cluster[l].count := 0;
  cluster[l].stored := 0;
  cluster[l].dropped := false;
end;

-- A pixel is stored unless the list or join queue is full or the
-- cluster already holds STORE_LIMIT entries.
procedure extend(l : label_t; store : boolean; var used : boolean);
begin
  assert state[l] = OPEN "extend: run is not open";
  cluster[l].count := saturate(cluster[l].count + 1);
  used := false;
  if cluster[l].count <= STORE_LIMIT then
    if store then
      free_entries := free_entries - 1;
      cluster[l].stored := cluster[l].stored + 1;
      used := true;
    else
      cluster[l].dropped := true;
    end;
  end;
end;

procedure move(old : label_t; new : label_t);
begin
  assert state[old] = WAITING | state[old] = ENDED "move or merge: source is not a root";
  assert state[new] = OPEN "move or merge: target run is not open";
  cluster[new].count := saturate(cluster[new].count + cluster[old].count);
  cluster[new].dropped := cluster[new].dropped | cluster[old].dropped;
  if cluster[old].stored > 0 & cluster[new].stored > 0 then
    push_join(new);
  end;
  retag_joins(old, new);
  cluster[new].stored := cluster[new].stored + cluster[old].stored;
  release(old);
end;

procedure end_run(l : label_t);
begin
  assert state[l] = OPEN "end: run is not open";
  state[l] := ENDED;
end;

procedure close(l : label_t);
begin
  assert state[l] = WAITING "close: label is not a previous-row root";
  state[l] := CLOSING;
  deadline[l] := RELEASE_COLUMNS;
end;

-- ====================================================================
-- Labeler, one window column
-- ====================================================================

procedure relabel(old : label_t; new : label_t);
begin
  for j : column_t do
    if !isundefined(previous[j]) then
      if previous[j] = old then
        previous[j] := new;
      end;
    end;
    if !isundefined(current[j]) then
      if current[j] = old then
        current[j] := new;
      end;
    end;
  end;
end;

procedure label_column(active : boolean; store : boolean; var used : boolean);
var
  label   : label_t;
  left    : label_t;
  start   : boolean;
  touched : array [0 .. 2] of label_t;
begin
  undefine left;
  undefine label;
  start := false;
  used := false;
  if column > 0 then
    if !isundefined(current[column - 1]) then
      left := current[column - 1];
    end;
  end;

  if active then
    if isundefined(left) then
      assert next_label < BANK_LABELS "label bank exhausted";
      label := bank * BANK_LABELS + next_label;
      next_label := next_label + 1;
      allocate(label);
      start := true;
    else
      label := left;
    end;
    extend(label, store, used);

    for k := 0 to 2 do
      undefine touched[k];
    end;
    if start & column > 0 then
      if !isundefined(previous[column - 1]) then
        touched[0] := previous[column - 1];
      end;
    end;
    if start & !isundefined(previous[column]) then
      touched[1] := previous[column];
    end;
    if column < COLUMNS - 1 then
      if !isundefined(previous[column + 1]) then
        touched[2] := previous[column + 1];
      end;
    end;

    for k := 0 to 2 do
      if !isundefined(touched[k]) then
        if touched[k] != label then
          move(touched[k], label);
          relabel(touched[k], label);
          for m := 0 to 2 do
            if m > k & !isundefined(touched[m]) then
              if touched[m] = touched[k] then
                touched[m] := label;
              end;
            end;
          end;
        end;
      end;
    end;

    current[column] := label;
    for j : column_t do
      if j < column & !isundefined(current[j]) then
        if current[j] = label then
          current_last[j] := false;
        end;
      end;
    end;
    current_last[column] := true;
    if column = COLUMNS - 1 then
      end_run(label);
    end;
  else
    undefine current[column];
    current_last[column] := false;
    if !isundefined(left) then
      end_run(left);
    end;
  end;

  -- Closures of previous-row roots that left the window
  for j := column - 1 to column do
    if j >= 0 & (j < column | column = COLUMNS - 1) then
      if previous_last[j] & !isundefined(previous[j]) then
        if bank_of(previous[j]) != bank then
          close(previous[j]);
          previous_last[j] := false;
        end;
      end;
    end;
  end;
end;

procedure next_row();
begin
  for l : label_t do
    assert state[l] != WAITING "previous-row root neither moved nor closed";
    if state[l] = ENDED then
      state[l] := WAITING;
    end;
  end;
  previous := current;
  previous_last := current_last;
  undefine current;
  clear current_last;
  next_label := 0;
  if bank = BANKS - 1 then
    bank := 0;
  else
    bank := bank + 1;
  end;
end;

-- ====================================================================
-- Pixel list port: store, then join, then walk
-- ====================================================================

procedure port(used : boolean);
begin
  if used then
    return;
  end;
  if join_count > 0 then
    pop_join();
    for k := 0 to CLOSURE_SLOTS - 1 do
      if k < closure_count then
        if closures[k].joins_ahead > 0 then
          closures[k].joins_ahead := closures[k].joins_ahead - 1;
        end;
      end;
    end;
    return;
  end;
  if walking then
    walk_left := walk_left - 1;
    free_entries := free_entries + 1;
    if walk_left = 0 then
      walking := false;
      undefine walk_left;
    end;
  end;
end;

-- ====================================================================
-- Reset
-- ====================================================================

startstate "reset"
begin
  bank := 0;
  column := 0;
  undefine previous;
  undefine current;
  clear previous_last;
  clear current_last;
  next_label := 0;
  for l : label_t do
    state[l] := FREE;
  end;
  undefine deadline;
  undefine cluster;
  free_entries := ENTRIES;
  undefine joins;
  join_count := 0;
  garbage := 0;
  undefine closures;
  closure_count := 0;
  clear tag_used;
  walking := false;
  undefine walk_left;
end;

-- ====================================================================
-- Window column
-- ====================================================================

ruleset active : boolean do
  rule "column"
    forall l : label_t do
      state[l] != CLOSING | deadline[l] > 0
    end
  ==>
  var
    store : boolean;
    used  : boolean;
  begin
    -- A pixel is stored only while an entry is free and the join queue
    -- keeps room for the joins of one column, so that stores give way
    -- to joins.
    store := free_entries > 0 & join_count + JOIN_RESERVE <= JOIN_SLOTS;
    label_column(active, store, used);
    port(used);

    for l : label_t do
      if state[l] = CLOSING then
        deadline[l] := deadline[l] - 1;
      end;
    end;

    if column = COLUMNS - 1 then
      column := 0;
      next_row();
    else
      column := column + 1;
    end;
  end;
end;

-- ====================================================================
-- Resolver completions
-- ====================================================================

ruleset l : label_t do
  -- The closed entry goes to the closure queue with a free tag, or its
  -- chain is joined onto the garbage chain when the queue is full.
  rule "close done"
    state[l] = CLOSING & (closure_count < CLOSURE_SLOTS | join_count < JOIN_SLOTS)
  ==>
  var
    tag : tag_t;
  begin
    if closure_count < CLOSURE_SLOTS then
      for t : tag_t do
        if !tag_used[t] then
          tag := t;
        end;
      end;
      tag_used[tag] := true;
      closures[closure_count].cluster := cluster[l];
      closures[closure_count].no_record := false;
      closures[closure_count].tag := tag;
      closures[closure_count].joins_ahead := join_count;
      closure_count := closure_count + 1;
      retag_joins(l, LABELS + tag);
    else
      if cluster[l].stored > 0 then
        if garbage > 0 then
          push_join(garbage_owner());
        end;
        garbage := garbage + cluster[l].stored;
      end;
      retag_joins(l, garbage_owner());
    end;
    release(l);
  end;
end;

-- ====================================================================
-- Closure queue and peak-and-split
-- ====================================================================

rule "hand on"
  closure_count > 0 & !walking & (closures[0].joins_ahead = 0 | !WAIT_FOR_JOINS)
==>
begin
  assert joins_of(LABELS + closures[0].tag) = 0 "cluster handed on before its joins are written";
  if closures[0].cluster.stored > 0 then
    walking := true;
    walk_left := closures[0].cluster.stored;
  end;
  tag_used[closures[0].tag] := false;
  for k := 0 to CLOSURE_SLOTS - 2 do
    closures[k] := closures[k + 1];
  end;
  undefine closures[CLOSURE_SLOTS - 1];
  closure_count := closure_count - 1;
end;

rule "garbage chain"
  garbage > 0 & closure_count < CLOSURE_SLOTS
==>
var
  tag : tag_t;
begin
  for t : tag_t do
    if !tag_used[t] then
      tag := t;
    end;
  end;
  tag_used[tag] := true;
  closures[closure_count].cluster.count := 0;
  closures[closure_count].cluster.stored := garbage;
  closures[closure_count].cluster.dropped := false;
  closures[closure_count].no_record := true;
  closures[closure_count].tag := tag;
  closures[closure_count].joins_ahead := join_count;
  closure_count := closure_count + 1;
  retag_joins(garbage_owner(), LABELS + tag);
  garbage := 0;
end;

-- ====================================================================
-- Properties
-- ====================================================================

function chain_total() : 0 .. 4 * ENTRIES;
var
  total : 0 .. 4 * ENTRIES;
begin
  total := free_entries + garbage;
  for l : label_t do
    if state[l] != FREE then
      total := total + cluster[l].stored;
    end;
  end;
  for k := 0 to CLOSURE_SLOTS - 1 do
    if k < closure_count then
      total := total + closures[k].cluster.stored;
    end;
  end;
  if walking then
    total := total + walk_left;
  end;
  return total;
end;

invariant "every entry is free or in exactly one chain"
  chain_total() = ENTRIES;

invariant "a label is in one state and holds data only while live"
  forall l : label_t do
    state[l] = FREE -> isundefined(cluster[l].count)
  end;

liveness "closures drain"
  closure_count = 0 & !walking & garbage = 0 & join_count = 0;
