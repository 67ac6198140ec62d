-- ====================================================================
-- resolver_pipeline.m
-- Resolver pipeline, label and accumulator tables
-- ====================================================================

-- ====================================================================
-- Sizes
-- ====================================================================

const
  COLUMNS        : 4;
  ROWS           : 3;
  BANK_LABELS    : (COLUMNS + 1) / 2;
  QUEUE_DEPTH    : 1;
  QUEUE_SLOTS    : QUEUE_DEPTH + 2;
  FORWARD_WRITES : 2;

  -- Set false to clear the rightmost-run flags before the relabel
  -- instead of after it, which closes live clusters.
  RELABEL_BEFORE_FLAGS : true;

-- ====================================================================
-- Types
-- ====================================================================

type
  column_t : 0 .. COLUMNS - 1;
  row_t    : 0 .. ROWS - 1;
  frame_t  : 0 .. 1;
  label_t  : 0 .. 3 * BANK_LABELS - 1;
  pixel_t  : 0 .. 2 * ROWS * COLUMNS - 1;
  count_t  : 0 .. QUEUE_SLOTS;

  pixel_set : array [pixel_t] of boolean;

  read_t : enum { READ_NONE, READ_FOLD, READ_CLOSE };

  slot_t : record
    read      : read_t;
    source    : label_t;
    start     : boolean;
    has_pixel : boolean;
    pixel     : pixel_t;
    finish    : boolean;
    run       : label_t;
  end;

  stage_t : record
    valid       : boolean;
    slot        : slot_t;
    label_word  : label_t;
    label_stale : boolean;
    acc_word    : pixel_set;
    acc_stale   : boolean;
  end;

  label_write_t : record
    valid   : boolean;
    address : label_t;
    data    : label_t;
  end;

  acc_write_t : record
    valid   : boolean;
    address : label_t;
    data    : pixel_set;
  end;

-- ====================================================================
-- State
-- ====================================================================

var
  -- window position
  frame  : frame_t;
  row    : row_t;
  column : column_t;

  -- row-label flops and rightmost-run flags
  previous      : array [column_t] of label_t;
  current       : array [column_t] of label_t;
  previous_last : array [column_t] of boolean;
  current_last  : array [column_t] of boolean;
  next_label    : 0 .. BANK_LABELS;

  -- merge queue and read pipeline
  queue       : array [0 .. QUEUE_SLOTS - 1] of slot_t;
  queue_count : count_t;
  stage1      : stage_t;
  stage2      : stage_t;

  -- run accumulator at the use stage
  run_label : label_t;
  run_set   : pixel_set;

  -- tables and their last two writes
  label_table : array [label_t] of label_t;
  acc_table   : array [label_t] of pixel_set;
  label_log   : array [0 .. 1] of label_write_t;
  acc_log     : array [0 .. 1] of acc_write_t;

  -- reference state, not hardware
  label_ok  : array [label_t] of boolean;
  acc_ok    : array [label_t] of boolean;
  live      : array [label_t] of boolean;
  member    : array [label_t] of pixel_set;
  seen      : pixel_set;
  closing   : pixel_set;

-- ====================================================================
-- Pixel geometry
-- ====================================================================

function pixel_at(f : frame_t; r : row_t; c : column_t) : pixel_t;
begin
  return (f * ROWS + r) * COLUMNS + c;
end;

function pixel_frame(p : pixel_t) : frame_t;
begin
  return p / (ROWS * COLUMNS);
end;

function pixel_row(p : pixel_t) : row_t;
begin
  return (p / COLUMNS) % ROWS;
end;

function pixel_column(p : pixel_t) : column_t;
begin
  return p % COLUMNS;
end;

function bank_of(l : label_t) : 0 .. 2;
begin
  return l / BANK_LABELS;
end;

-- A row index of ROWS stands for the closing pass over the last row.
function processed(f : frame_t; r : 0 .. ROWS; c : column_t) : boolean;
begin
  if f = frame then
    return r < row | (r = row & c <= column);
  end;
  if r < ROWS then
    return true;
  end;
  return row > 0 | c <= column;
end;

-- ====================================================================
-- Reference clusters
-- ====================================================================

procedure component(seed : pixel_t; var cluster : pixel_set);
var
  changed : boolean;
  f       : frame_t;
  r       : row_t;
  c       : column_t;
begin
  clear cluster;
  cluster[seed] := true;
  changed := true;
  while changed do
    changed := false;
    for p : pixel_t do
      if cluster[p] then
        f := pixel_frame(p);
        r := pixel_row(p);
        c := pixel_column(p);
        for dr := -1 to 1 do
          for dc := -1 to 1 do
            if r + dr >= 0 & r + dr < ROWS & c + dc >= 0 & c + dc < COLUMNS then
              if seen[pixel_at(f, r + dr, c + dc)] & !cluster[pixel_at(f, r + dr, c + dc)] then
                cluster[pixel_at(f, r + dr, c + dc)] := true;
                changed := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- True when no position that could still join the cluster is ahead of
-- the window, including the closing pass after the last row.
function complete(cluster : pixel_set) : boolean;
var
  f : frame_t;
  r : row_t;
  c : column_t;
begin
  for p : pixel_t do
    if cluster[p] then
      f := pixel_frame(p);
      r := pixel_row(p);
      c := pixel_column(p);
      if c + 1 < COLUMNS then
        if !processed(f, r, c + 1) then
          return false;
        end;
      end;
      for dc := -1 to 1 do
        if c + dc >= 0 & c + dc < COLUMNS then
          if !processed(f, r + 1, c + dc) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function first_pixel(cluster : pixel_set) : pixel_t;
begin
  for p : pixel_t do
    if cluster[p] then
      return p;
    end;
  end;
  error "empty cluster";
end;

procedure check_closed(cluster : pixel_set);
var
  whole : pixel_set;
begin
  component(first_pixel(cluster), whole);
  assert whole = cluster "closed set is not a whole cluster";
  assert complete(cluster) "closed a cluster that can still grow";
end;

-- ====================================================================
-- Table forwarding
-- ====================================================================

procedure forward_label(address : label_t; word : label_t; stale : boolean; var result : label_t);
begin
  if label_log[0].valid & label_log[0].address = address then
    result := label_log[0].data;
  elsif FORWARD_WRITES = 2 & label_log[1].valid & label_log[1].address = address then
    result := label_log[1].data;
  else
    assert !stale "label lookup used a stale or colliding read";
    result := word;
  end;
end;

procedure forward_acc(address : label_t; word : pixel_set; stale : boolean; var result : pixel_set);
begin
  if acc_log[0].valid & acc_log[0].address = address then
    result := acc_log[0].data;
  elsif FORWARD_WRITES = 2 & acc_log[1].valid & acc_log[1].address = address then
    result := acc_log[1].data;
  else
    assert !stale "accumulator read used a stale or colliding word";
    result := word;
  end;
end;

-- ====================================================================
-- Use stage
-- ====================================================================

procedure use_stage(var label_now : label_write_t; var acc_now : acc_write_t);
var
  slot   : slot_t;
  parent : label_t;
  data   : pixel_set;
begin
  label_now.valid := false;
  acc_now.valid := false;
  if !stage2.valid then
    return;
  end;
  slot := stage2.slot;

  -- Run start
  if slot.start then
    run_label := slot.run;
    clear run_set;
    label_now.valid := true;
    label_now.address := slot.run;
    label_now.data := slot.run;
  end;

  -- Lookup of a root
  if slot.read != READ_NONE then
    assert live[slot.source] "lookup of a label that is not live";
    forward_label(slot.source, stage2.label_word, stage2.label_stale, parent);
    assert parent = slot.source "lookup did not return its own root";
    forward_acc(slot.source, stage2.acc_word, stage2.acc_stale, data);
    for p : pixel_t do
      if data[p] then
        if slot.read = READ_FOLD then
          assert !run_set[p] "pixel counted twice in a merge";
          run_set[p] := true;
        else
          assert closing[p] "closure carries a pixel that is not closing";
        end;
      end;
    end;
    -- Handed-on pixels leave the reference so that later states merge
    if slot.read = READ_CLOSE then
      check_closed(data);
      for p : pixel_t do
        if data[p] then
          seen[p] := false;
          closing[p] := false;
        end;
      end;
    end;
    live[slot.source] := false;
    label_ok[slot.source] := false;
    acc_ok[slot.source] := false;
  end;

  -- Pixel of the run
  if slot.has_pixel then
    assert run_label = slot.run "pixel added to the wrong run";
    assert !run_set[slot.pixel] "pixel counted twice";
    run_set[slot.pixel] := true;
  end;

  -- Run end writes the accumulator
  if slot.finish then
    assert run_label = slot.run "run end for the wrong run";
    acc_now.valid := true;
    acc_now.address := slot.run;
    acc_now.data := run_set;
    clear run_set;
    undefine run_label;
  end;
end;

-- ====================================================================
-- Labeler and merge queue
-- ====================================================================

procedure push(slot : slot_t);
begin
  assert queue_count < QUEUE_SLOTS "merge queue overflow";
  queue[queue_count] := slot;
  queue_count := queue_count + 1;
end;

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

procedure clear_last(l : label_t);
begin
  for j : column_t do
    if j < column & !isundefined(current[j]) then
      if current[j] = l then
        current_last[j] := false;
      end;
    end;
  end;
end;

procedure merge_member(source : label_t; target : label_t);
begin
  for p : pixel_t do
    if member[source][p] then
      assert !member[target][p] "pixel in two clusters";
      member[target][p] := true;
    end;
  end;
  clear member[source];
end;

procedure label_column(active : boolean);
var
  label      : label_t;
  start      : boolean;
  finish     : boolean;
  reads      : 0 .. 2;
  kind       : array [0 .. 1] of read_t;
  source     : array [0 .. 1] of label_t;
  touched    : array [0 .. 2] of label_t;
  slot       : slot_t;
  p          : pixel_t;
  left       : label_t;
  candidate  : pixel_t;
  cluster    : pixel_set;
  last_row   : row_t;
  last_frame : frame_t;
begin
  reads := 0;
  start := false;
  finish := false;
  undefine label;
  undefine left;
  p := pixel_at(frame, row, column);
  if column > 0 then
    if !isundefined(current[column - 1]) then
      left := current[column - 1];
    end;
  end;

  -- Active pixel
  if active then
    seen[p] := true;
    if isundefined(left) then
      assert next_label < BANK_LABELS "label bank exhausted";
      label := (row % 3) * BANK_LABELS + next_label;
      next_label := next_label + 1;
      assert !live[label] "label reallocated while its cluster is live";
      live[label] := true;
      clear member[label];
      start := true;
    else
      label := left;
    end;
    member[label][p] := true;

    -- Neighbours of the previous row, none in a frame's first row
    for k := 0 to 2 do
      undefine touched[k];
    end;
    if row > 0 then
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
    end;

    if !RELABEL_BEFORE_FLAGS then
      clear_last(label);
    end;

    -- Each other root found is merged into the run
    for k := 0 to 2 do
      if !isundefined(touched[k]) then
        if touched[k] != label then
          kind[reads] := READ_FOLD;
          source[reads] := touched[k];
          reads := reads + 1;
          merge_member(touched[k], label);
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
    if RELABEL_BEFORE_FLAGS then
      clear_last(label);
    end;
    current_last[column] := true;
    if column = COLUMNS - 1 then
      finish := true;
    end;
  else
    undefine current[column];
    current_last[column] := false;
    if !isundefined(left) then
      label := left;
      finish := true;
    end;
  end;

  -- Closures of previous-row clusters that the window has passed
  for j := column - 1 to column do
    if j >= 0 & (j < column | column = COLUMNS - 1) then
      if previous_last[j] & !isundefined(previous[j]) then
        if bank_of(previous[j]) = (row + 2) % 3 then
          assert reads = 0 "closure and merge at one column";
          check_closed(member[previous[j]]);
          for q : pixel_t do
            if member[previous[j]][q] then
              closing[q] := true;
            end;
          end;
          clear member[previous[j]];
          kind[0] := READ_CLOSE;
          source[0] := previous[j];
          reads := 1;
          previous_last[j] := false;
        end;
      end;
    end;
  end;

  -- Every cluster that the window has just completed must be closing
  if row > 0 then
    last_row := row - 1;
    last_frame := frame;
  else
    last_row := ROWS - 1;
    last_frame := 1 - frame;
  end;
  for dc := -1 to 1 do
    if column + dc >= 0 & column + dc < COLUMNS then
      candidate := pixel_at(last_frame, last_row, column + dc);
      if seen[candidate] & !closing[candidate] then
        component(candidate, cluster);
        assert !complete(cluster) "complete cluster was not closed";
      end;
    end;
  end;

  -- Slots for the merge queue
  if reads = 0 then
    if active | finish then
      if queue_count > 0 & !start & !isundefined(queue[queue_count - 1].run) then
        if queue[queue_count - 1].run = label & !queue[queue_count - 1].finish & !(active & queue[queue_count - 1].has_pixel) then
          if active then
            queue[queue_count - 1].has_pixel := true;
            queue[queue_count - 1].pixel := p;
          end;
          queue[queue_count - 1].finish := finish;
          return;
        end;
      end;
      undefine slot;
      slot.read := READ_NONE;
      slot.start := start;
      slot.has_pixel := active;
      if active then
        slot.pixel := p;
      end;
      slot.finish := finish;
      slot.run := label;
      push(slot);
    end;
  else
    for k := 0 to reads - 1 do
      undefine slot;
      slot.read := kind[k];
      slot.source := source[k];
      slot.start := start & k = 0;
      slot.has_pixel := active & k = reads - 1;
      if active & k = reads - 1 then
        slot.pixel := p;
      end;
      slot.finish := finish & k = reads - 1;
      if !isundefined(label) then
        slot.run := label;
      end;
      push(slot);
    end;
  end;
end;

-- ====================================================================
-- Issue and table ports
-- ====================================================================

procedure issue(label_now : label_write_t; acc_now : acc_write_t; var issued : stage_t);
begin
  undefine issued;
  issued.valid := false;
  if queue_count = 0 then
    return;
  end;
  issued.valid := true;
  issued.slot := queue[0];
  for k := 0 to QUEUE_SLOTS - 2 do
    queue[k] := queue[k + 1];
  end;
  undefine queue[QUEUE_SLOTS - 1];
  queue_count := queue_count - 1;
  assert queue_count <= QUEUE_DEPTH "merge queue deeper than its proved depth";

  -- Port A reads, registered two cycles later
  if issued.slot.read != READ_NONE then
    issued.label_stale := !label_ok[issued.slot.source] | (label_now.valid & label_now.address = issued.slot.source);
    if !issued.label_stale then
      issued.label_word := label_table[issued.slot.source];
    end;
    issued.acc_stale := !acc_ok[issued.slot.source] | (acc_now.valid & acc_now.address = issued.slot.source);
    if !issued.acc_stale then
      issued.acc_word := acc_table[issued.slot.source];
    end;
  end;
end;

procedure write_tables(label_now : label_write_t; acc_now : acc_write_t);
begin
  if label_now.valid then
    label_table[label_now.address] := label_now.data;
    label_ok[label_now.address] := true;
  end;
  if acc_now.valid then
    acc_table[acc_now.address] := acc_now.data;
    acc_ok[acc_now.address] := true;
  end;
  label_log[1] := label_log[0];
  label_log[0] := label_now;
  acc_log[1] := acc_log[0];
  acc_log[0] := acc_now;
  if !label_log[0].valid then
    undefine label_log[0];
    label_log[0].valid := false;
  end;
  if !acc_log[0].valid then
    undefine acc_log[0];
    acc_log[0].valid := false;
  end;
end;

-- ====================================================================
-- Window advance
-- ====================================================================

procedure retire_frame(f : frame_t);
begin
  for r : row_t do
    for c : column_t do
      assert !seen[pixel_at(f, r, c)] "pixel never handed on";
    end;
  end;
end;

procedure advance();
begin
  if column < COLUMNS - 1 then
    column := column + 1;
    return;
  end;
  previous := current;
  previous_last := current_last;
  undefine current;
  clear current_last;
  next_label := 0;
  column := 0;
  if row < ROWS - 1 then
    row := row + 1;
    if row = 2 then
      retire_frame(1 - frame);
    end;
  else
    row := 0;
    frame := 1 - frame;
  end;
end;

-- ====================================================================
-- Reset and cycle
-- ====================================================================

startstate "reset"
begin
  frame := 0;
  row := 0;
  column := 0;
  undefine previous;
  undefine current;
  clear previous_last;
  clear current_last;
  next_label := 0;
  undefine queue;
  queue_count := 0;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine run_label;
  clear run_set;
  undefine label_table;
  undefine acc_table;
  undefine label_log;
  label_log[0].valid := false;
  label_log[1].valid := false;
  undefine acc_log;
  acc_log[0].valid := false;
  acc_log[1].valid := false;
  clear label_ok;
  clear acc_ok;
  clear live;
  clear member;
  clear seen;
  clear closing;
end;

ruleset active : boolean do
  rule "cycle"
  var
    label_now : label_write_t;
    acc_now   : acc_write_t;
    issued    : stage_t;
  begin
    use_stage(label_now, acc_now);
    label_column(active);
    issue(label_now, acc_now, issued);
    write_tables(label_now, acc_now);

    -- Idle fields are undefined so that equal states compare equal
    for l : label_t do
      if !acc_ok[l] then
        undefine acc_table[l];
      end;
      if !label_ok[l] then
        undefine label_table[l];
      end;
      if !live[l] then
        clear member[l];
      end;
    end;

    stage2 := stage1;
    stage1 := issued;
    advance();
  end;
end;
