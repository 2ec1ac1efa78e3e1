const
  KEY_COUNT: 3;
  SOURCE_COUNT: 2;
  QUEUE_DEPTH: 1;
  MAX_AGE: 1;

type
  Key: scalarset(KEY_COUNT);
  Source: scalarset(SOURCE_COUNT);
  Way: 0..1;
  Age: 0..MAX_AGE;
  QueueCount: 0..QUEUE_DEPTH;
  QueueSlot: 0..QUEUE_DEPTH - 1;

  Entry: record
    valid: boolean;
    static: boolean;
    age: Age;
    key: Key;
    source: Source;
  end;

  -- what a search half saw, reduced to what the lane's rule uses
  Seen: enum { SEEN_MISS, SEEN_STATIC, SEEN_MOVED, SEEN_SAME_AGED, SEEN_SAME_FRESH };

  RequestKind: enum { LEARN, REFRESH };

  Request: record
    kind: RequestKind;
    key: Key;
    source: Source;
    way: Way;
  end;

  Status: enum { STATUS_OK, STATUS_KEY_IN_OTHER_WAY };

  -- one-slot channels
  ConfigMessage: record
    full: boolean;
    way: Way;
    entry: Entry;
  end;

  ReplyMessage: record
    full: boolean;
    status: Status;
  end;

  AgeMessage: record
    full: boolean;
    way: Way;
  end;

  Operation: enum { OP_LEARN, OP_REFRESH, OP_AGE, OP_CONFIG };

var
  table: array [Way] of Entry;

  -- one SA search waiting for its second half after a miss in its first
  search_busy: boolean;
  search_key: Key;
  search_source: Source;
  search_first: Way;

  -- learn queue, refreshes included
  queue: array [QueueSlot] of Request;
  queue_count: QueueCount;

  -- configuration: lane 0 holds the next frame until the reply
  config_outstanding: boolean;
  config_request: ConfigMessage;
  config_reply: ReplyMessage;

  -- aging unit
  aging_busy: boolean;
  aging_way: Way;
  age_request: AgeMessage;
  age_done: boolean;

-- every table write goes through here
procedure write_row(way: Way; entry: Entry; operation: Operation);
begin
  if operation != OP_CONFIG & table[way].valid then
    assert !table[way].static | table[way] = entry "static entry changed by learning or aging";
    assert !entry.valid | entry.key = table[way].key "stale image written over another key";
  end;
  table[way] := entry;
end;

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

procedure push(request: Request);
begin
  if queue_count < QUEUE_DEPTH then
    queue[queue_count] := request;
    queue_count := queue_count + 1;
  end;
end;

-- lane rule on an SA result; a full queue drops the request
procedure answer(key: Key; source: Source; seen: Seen; way: Way);
var
  request: Request;
begin
  request.key := key;
  request.source := source;
  switch seen
  case SEEN_MISS, SEEN_MOVED:
    request.kind := LEARN;
    undefine request.way;
    push(request);
  case SEEN_SAME_AGED:
    request.kind := REFRESH;
    request.way := way;
    push(request);
  end;
end;

procedure pop();
begin
  for i: QueueSlot do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

startstate
begin
  for way: Way do
    clear_entry(table[way]);
  end;
  search_busy := false;
  undefine search_key;
  undefine search_source;
  undefine search_first;
  undefine queue;
  queue_count := 0;
  config_outstanding := false;
  undefine config_request;
  config_request.full := false;
  undefine config_reply;
  config_reply.full := false;
  aging_busy := false;
  aging_way := 0;
  undefine age_request;
  age_request.full := false;
  age_done := false;
end;

-- SA search from any lane: the first half that hits answers, else both halves miss
ruleset way: Way; key: Key; source: Source do
  rule "search reads its first half"
    !search_busy
  ==>
  var
    seen: Seen;
  begin
    seen := look(table[way], key, source);
    if seen = SEEN_MISS then
      search_busy := true;
      search_key := key;
      search_source := source;
      search_first := way;
    else
      answer(key, source, seen, way);
    end;
  end;
end;

rule "search reads its second half"
  search_busy
==>
var
  way: Way;
begin
  way := other(search_first);
  answer(search_key, search_source, look(table[way], search_key, search_source), way);
  search_busy := false;
  undefine search_key;
  undefine search_source;
  undefine search_first;
end;

-- table writer, one request at a time
rule "writer serves a learn"
  queue_count > 0 & queue[0].kind = LEARN
==>
var
  request: Request;
  entry: Entry;
  found: boolean;
  found_way: Way;
begin
  request := queue[0];
  pop();

  found := false;
  for way: Way do
    if holds(table[way], request.key) then
      found := true;
      found_way := way;
    end;
  end;

  if found then
    entry := table[found_way];
    if !entry.static & entry.source != request.source then
      entry.source := request.source;
      entry.age := 0;
      write_row(found_way, entry, OP_LEARN);
    elsif !entry.static & entry.age != 0 then
      entry.age := 0;
      write_row(found_way, entry, OP_LEARN);
    end;
  else
    entry.valid := true;
    entry.static := false;
    entry.age := 0;
    entry.key := request.key;
    entry.source := request.source;
    if !table[0].valid then
      write_row(0, entry, OP_LEARN);
    elsif !table[1].valid then
      write_row(1, entry, OP_LEARN);
    end;
  end;
end;

rule "writer serves a refresh"
  queue_count > 0 & queue[0].kind = REFRESH
==>
var
  request: Request;
  entry: Entry;
begin
  request := queue[0];
  pop();

  entry := table[request.way];
  if holds(entry, request.key) & entry.source = request.source & !entry.static then
    entry.age := 0;
    write_row(request.way, entry, OP_REFRESH);
  end;
end;

rule "writer serves a configuration write"
  config_request.full
==>
begin
  if config_reply.full then
    error "configuration reply overrun";
  end;
  config_reply.full := true;
  if config_request.entry.valid & holds(table[other(config_request.way)], config_request.entry.key) then
    config_reply.status := STATUS_KEY_IN_OTHER_WAY;
  else
    write_row(config_request.way, config_request.entry, OP_CONFIG);
    config_reply.status := STATUS_OK;
  end;
  undefine config_request;
  config_request.full := false;
end;

rule "writer serves an age step"
  age_request.full
==>
var
  entry: Entry;
begin
  if age_done then
    error "age step done overrun";
  end;
  entry := table[age_request.way];
  if entry.valid & !entry.static then
    if entry.age = MAX_AGE then
      clear_entry(entry);
    else
      entry.age := entry.age + 1;
    end;
    write_row(age_request.way, entry, OP_AGE);
  end;
  undefine age_request;
  age_request.full := false;
  age_done := true;
end;

-- configuration frames on lane 0: a delete or a static entry
ruleset way: Way; valid: boolean; age: Age; key: Key; source: Source do
  rule "configuration frame"
    !config_outstanding & (valid | age = 0)
  ==>
  begin
    if config_request.full then
      error "configuration request overrun";
    end;
    config_outstanding := true;
    config_request.full := true;
    config_request.way := way;
    if valid then
      config_request.entry.valid := true;
      config_request.entry.static := true;
      config_request.entry.age := age;
      config_request.entry.key := key;
      config_request.entry.source := source;
    else
      clear_entry(config_request.entry);
    end;
  end;
end;

rule "configuration reply"
  config_reply.full
==>
begin
  if !config_outstanding then
    error "reply without a command";
  end;
  undefine config_reply;
  config_reply.full := false;
  config_outstanding := false;
end;

-- aging: a tick starts a sweep of both rows
rule "reference tick"
  !aging_busy
==>
begin
  if age_request.full then
    error "age request overrun";
  end;
  aging_busy := true;
  aging_way := 0;
  age_request.full := true;
  age_request.way := 0;
end;

rule "aging takes step done"
  age_done
==>
begin
  if !aging_busy then
    error "step done without a step";
  end;
  age_done := false;
  if aging_way = 0 then
    aging_way := 1;
    age_request.full := true;
    age_request.way := 1;
  else
    aging_way := 0;
    aging_busy := false;
  end;
end;

invariant "key in both ways"
  !(table[0].valid & table[1].valid & table[0].key = table[1].key);

liveness "writer drains"
  queue_count = 0 & !config_outstanding & !aging_busy;
