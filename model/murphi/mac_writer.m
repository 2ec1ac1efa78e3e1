const
  KEY_COUNT: 2;
  SOURCE_COUNT: 2;
  MAX_AGE: 1;
  WAIT_BOUND: 2;

type
  Key: scalarset(KEY_COUNT);
  Source: scalarset(SOURCE_COUNT);
  Way: 0..1;
  Age: 0..MAX_AGE;
  Wait: 0..WAIT_BOUND;

  Entry: record
    valid: boolean;
    static: boolean;
    age: Age;
    key: Key;
    source: Source;
  end;

  Seen: enum { SEEN_MISS, SEEN_STATIC, SEEN_MOVED, SEEN_SAME_AGED, SEEN_SAME_FRESH };

  RequestKind: enum { LEARN, REFRESH };

  Request: record
    kind: RequestKind;
    key: Key;
    source: Source;
    way: Way;
  end;

  Operation: enum { OP_LEARN, OP_REFRESH, OP_AGE, OP_CONFIG };
  WriterPhase: enum { WRITER_IDLE, WRITER_READ, WRITER_DECIDE };

var
  table: array [Way] of Entry;

  -- a row written by anyone since the writer read it
  changed_since_read: array [Way] of boolean;

  -- one SA search: two halves granted in any cycles, then one cycle to answer
  search_busy: boolean;
  search_key: Key;
  search_source: Source;
  search_pending: array [Way] of boolean;
  search_seen: array [Way] of Seen;
  search_answer: boolean;

  -- learn queue of one entry
  queue_full: boolean;
  queue_head: Request;

  -- writer
  writer_phase: WriterPhase;
  writer_operation: Operation;
  writer_request: Request;
  writer_way: Way;
  writer_reads: array [Way] of boolean;
  writer_image: array [Way] of Entry;
  writer_turn_aging: boolean;
  writer_wait: Wait;

  -- write port register, drained in a granted cycle
  write_pending: boolean;
  write_way: Way;
  write_entry: Entry;
  write_operation: Operation;

  -- configuration command, one outstanding
  config_outstanding: boolean;
  config_taken: boolean;
  config_way: Way;
  config_entry: Entry;
  config_reply: boolean;

  -- aging
  aging_busy: boolean;
  aging_way: Way;
  aging_taken: boolean;

function other(way: Way): Way;
begin
  if way = 0 then
    return 1;
  else
    return 0;
  end;
end;

function holds(entry: Entry; key: Key): boolean;
begin
  return entry.valid & entry.key = key;
end;

procedure clear_entry(var entry: Entry);
begin
  undefine entry;
  entry.valid := false;
end;

function look(entry: Entry; key: Key; source: Source): Seen;
begin
  if !holds(entry, key) then
    return SEEN_MISS;
  elsif entry.static then
    return SEEN_STATIC;
  elsif entry.source != source then
    return SEEN_MOVED;
  elsif entry.age != 0 then
    return SEEN_SAME_AGED;
  else
    return SEEN_SAME_FRESH;
  end;
end;

-- the bank write, with the data checks
procedure write_row(way: Way; entry: Entry; operation: Operation);
begin
  if operation != OP_CONFIG then
    assert !changed_since_read[way] "write built from a stale read";
    if table[way].valid then
      assert !table[way].static | table[way] = entry "static entry changed by learning or aging";
      assert !entry.valid | entry.key = table[way].key "stale image written over another key";
    end;
  end;
  table[way] := entry;
  changed_since_read[way] := true;
end;

-- the writer's decision from the rows it read
procedure decide();
var
  entry: Entry;
  found: boolean;
  found_way: Way;
begin
  write_pending := false;
  switch writer_operation
  case OP_LEARN:
    found := false;
    for way: Way do
      if holds(writer_image[way], writer_request.key) then
        found := true;
        found_way := way;
      end;
    end;
    if found then
      entry := writer_image[found_way];
      if !entry.static & (entry.source != writer_request.source | entry.age != 0) then
        entry.source := writer_request.source;
        entry.age := 0;
        write_pending := true;
        write_way := found_way;
        write_entry := entry;
      end;
    else
      entry.valid := true;
      entry.static := false;
      entry.age := 0;
      entry.key := writer_request.key;
      entry.source := writer_request.source;
      if !writer_image[0].valid then
        write_pending := true;
        write_way := 0;
        write_entry := entry;
      elsif !writer_image[1].valid then
        write_pending := true;
        write_way := 1;
        write_entry := entry;
      end;
    end;
  case OP_REFRESH:
    entry := writer_image[writer_way];
    if holds(entry, writer_request.key) & !entry.static & entry.source = writer_request.source then
      entry.age := 0;
      write_pending := true;
      write_way := writer_way;
      write_entry := entry;
    end;
  case OP_AGE:
    entry := writer_image[writer_way];
    if entry.valid & !entry.static then
      if entry.age = MAX_AGE then
        clear_entry(entry);
      else
        entry.age := entry.age + 1;
      end;
      write_pending := true;
      write_way := writer_way;
      write_entry := entry;
    end;
  case OP_CONFIG:
    if !holds(writer_image[other(writer_way)], config_entry.key) then
      write_pending := true;
      write_way := writer_way;
      write_entry := config_entry;
    end;
  end;
  if write_pending then
    write_operation := writer_operation;
  else
    undefine write_way;
    undefine write_entry;
    undefine write_operation;
  end;
end;

procedure finish(operation: Operation);
begin
  switch operation
  case OP_CONFIG:
    config_reply := true;
  case OP_AGE:
    if aging_way = 0 then
      aging_way := 1;
      aging_taken := false;
    else
      aging_busy := false;
      aging_way := 0;
      aging_taken := false;
    end;
  end;
end;

procedure writer_rest();
begin
  writer_phase := WRITER_IDLE;
  undefine writer_operation;
  undefine writer_request;
  undefine writer_way;
  for way: Way do
    writer_reads[way] := false;
    undefine writer_image[way];
  end;
end;

startstate
begin
  for way: Way do
    clear_entry(table[way]);
    changed_since_read[way] := false;
  end;
  search_busy := false;
  undefine search_key;
  undefine search_source;
  for way: Way do
    search_pending[way] := false;
    undefine search_seen[way];
  end;
  search_answer := false;
  queue_full := false;
  undefine queue_head;
  writer_turn_aging := false;
  writer_wait := 0;
  undefine writer_reads;
  writer_rest();
  write_pending := false;
  undefine write_way;
  undefine write_entry;
  undefine write_operation;
  config_outstanding := false;
  config_taken := false;
  undefine config_way;
  undefine config_entry;
  config_reply := false;
  aging_busy := false;
  aging_way := 0;
  aging_taken := false;
end;

-- inputs between clock edges
ruleset key: Key; source: Source do
  rule "SA search starts"
    !search_busy
  ==>
  begin
    search_busy := true;
    search_key := key;
    search_source := source;
    for way: Way do
      search_pending[way] := true;
    end;
  end;
end;

ruleset way: Way; valid: boolean; key: Key do
  rule "configuration write arrives"
    !config_outstanding
  ==>
  begin
    config_outstanding := true;
    config_way := way;
    if valid then
      config_entry.valid := true;
      config_entry.static := true;
      config_entry.age := 0;
      config_entry.key := key;
      undefine config_entry.source;
    else
      clear_entry(config_entry);
    end;
  end;
end;

rule "reference tick"
  !aging_busy
==>
begin
  aging_busy := true;
  aging_way := 0;
  aging_taken := false;
end;

-- one clock edge; lane_busy says which banks other lanes take this cycle
ruleset lane_busy0: boolean; lane_busy1: boolean do
  rule "clock"
    true
  ==>
  var
    lane_busy: array [Way] of boolean;
    target: Way;
    wants: boolean;
    wants_write: boolean;
    granted: boolean;
    event: boolean;
    request: Request;
    seen: Seen;
    hit_way: Way;
  begin
    lane_busy[0] := lane_busy0;
    lane_busy[1] := lane_busy1;

    -- configuration reply leaves
    if config_reply then
      config_reply := false;
      config_outstanding := false;
      config_taken := false;
      undefine config_way;
      undefine config_entry;
    end;

    -- the writer's one access this cycle: its buffered write first, else its next read
    wants := false;
    wants_write := false;
    if write_pending then
      wants := true;
      wants_write := true;
      target := write_way;
    elsif writer_phase = WRITER_READ then
      for way: Way do
        if !wants & writer_reads[way] then
          wants := true;
          target := way;
        end;
      end;
    end;

    -- bank arbiter: the writer takes a cycle no lane wants, or any cycle at the bound
    granted := wants & (!lane_busy[target] | writer_wait = WAIT_BOUND);
    if wants & !granted then
      writer_wait := writer_wait + 1;
    else
      writer_wait := 0;
    end;

    -- search halves read in the cycles their banks grant them
    event := false;
    if search_answer then
      search_answer := false;
      event := true;
      request.key := search_key;
      request.source := search_source;
      seen := SEEN_MISS;
      for way: Way do
        if seen = SEEN_MISS & !isundefined(search_seen[way]) then
          if search_seen[way] != SEEN_MISS then
            seen := search_seen[way];
            hit_way := way;
          end;
        end;
      end;
    end;
    for way: Way do
      if search_busy & search_pending[way] & lane_busy[way] & !(granted & target = way) then
        search_pending[way] := false;
        search_seen[way] := look(table[way], search_key, search_source);
      end;
    end;

    -- the first half that hits ends the search; a half still waiting is dropped
    if search_busy & !search_answer then
      for way: Way do
        if !isundefined(search_seen[way]) then
          if search_seen[way] != SEEN_MISS then
            for pending: Way do
              search_pending[pending] := false;
            end;
          end;
        end;
      end;
    end;

    -- writer access
    if granted & wants_write then
      write_row(write_way, write_entry, write_operation);
      finish(write_operation);
      write_pending := false;
      undefine write_way;
      undefine write_entry;
      undefine write_operation;
    elsif granted then
      writer_reads[target] := false;
      writer_image[target] := table[target];
      changed_since_read[target] := false;
      if !writer_reads[0] & !writer_reads[1] then
        writer_phase := WRITER_DECIDE;
      end;
    elsif writer_phase = WRITER_DECIDE then
      decide();
      if !write_pending then
        finish(writer_operation);
      end;
      writer_rest();
    elsif writer_phase = WRITER_IDLE & !write_pending then
      -- configuration first, then learn queue and aging in turn
      if config_outstanding & !config_taken & !config_reply then
        config_taken := true;
        writer_operation := OP_CONFIG;
        writer_way := config_way;
        if config_entry.valid then
          writer_phase := WRITER_READ;
          writer_reads[other(config_way)] := true;
        else
          write_pending := true;
          write_way := config_way;
          write_entry := config_entry;
          write_operation := OP_CONFIG;
          undefine writer_operation;
          undefine writer_way;
        end;
      elsif aging_busy & !aging_taken & (writer_turn_aging | !queue_full) then
        aging_taken := true;
        writer_turn_aging := false;
        writer_operation := OP_AGE;
        writer_way := aging_way;
        writer_phase := WRITER_READ;
        writer_reads[aging_way] := true;
      elsif queue_full then
        writer_turn_aging := true;
        writer_request := queue_head;
        queue_full := false;
        undefine queue_head;
        writer_phase := WRITER_READ;
        if writer_request.kind = LEARN then
          writer_operation := OP_LEARN;
          undefine writer_request.way;
          for way: Way do
            writer_reads[way] := true;
          end;
        else
          writer_operation := OP_REFRESH;
          writer_way := writer_request.way;
          writer_reads[writer_request.way] := true;
        end;
      end;
    end;

    -- search answer from last cycle's reads; a full queue drops it
    if event then
      switch seen
      case SEEN_MISS, SEEN_MOVED:
        request.kind := LEARN;
        if !queue_full then
          queue_full := true;
          queue_head := request;
        end;
      case SEEN_SAME_AGED:
        request.kind := REFRESH;
        request.way := hit_way;
        if !queue_full then
          queue_full := true;
          queue_head := request;
        end;
      end;
      search_busy := false;
      undefine search_key;
      undefine search_source;
      for way: Way do
        undefine search_seen[way];
      end;
    elsif search_busy & !search_pending[0] & !search_pending[1] then
      search_answer := true;
    end;
  end;
end;

invariant "key in both ways"
  !(table[0].valid & table[1].valid & table[0].key = table[1].key);

invariant "writer starved past its bound"
  writer_wait <= WAIT_BOUND;

