-- Crossbar message model

const
  ENGINES: 2;
  BANKS: 2;
  DEPTH: 2;
  IDS: DEPTH + 1;
  ROWS: ENGINES * IDS;

type
  engine_t: 0..ENGINES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  data_t: 0..BANKS*ROWS-1;
  id_t: 0..IDS-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  tag_slot_t: 0..IDS-1;
  tag_count_t: 0..IDS;

  status_t: enum { FREE, ISSUED, GRANTED };
  decision_t: enum { NO_DECISION, GRANT, REPLAY };

  request_t: record
    valid: boolean;
    id: id_t;
    bank: bank_t;
    row: row_t;
  end;

  read_t: record
    valid: boolean;
    engine: engine_t;
    id: id_t;
    row: row_t;
  end;

  return_t: record
    valid: boolean;
    engine: engine_t;
    id: id_t;
    data: data_t;
  end;

  issued_t: record
    bank: bank_t;
    row: row_t;
  end;

var
  -- engines and their scoreboards
  credits: array [engine_t] of count_t;
  next_issue: array [engine_t] of id_t;
  next_return: array [engine_t] of id_t;
  status: array [engine_t] of array [id_t] of status_t;
  issued: array [engine_t] of array [id_t] of issued_t;

  -- request register, one REQUEST in flight per engine
  request: array [engine_t] of request_t;

  -- replay queues, entry 0 is the head
  queue: array [engine_t] of array [slot_t] of request_t;
  count: array [engine_t] of count_t;

  -- GRANT or REPLAY on its way to a port
  decision: array [engine_t] of decision_t;

  -- CREDIT messages on their way to an engine
  credit_link: array [engine_t] of count_t;

  -- rotating grant pointers
  pointer: array [bank_t] of engine_t;

  -- READ in the bank address register, data in the SRAM output stage
  address: array [bank_t] of read_t;
  output: array [bank_t] of return_t;

  -- grant tags in grant order, oldest first
  tags: array [engine_t] of array [tag_slot_t] of bank_t;
  tag_count: array [engine_t] of tag_count_t;

  -- RETURN in the return register at the centre
  returned: array [engine_t] of return_t;

-- Functions

-- Give every outstanding request its own row, so a return of the wrong row
-- is seen. A free choice of row changes no arbitration and only adds states.
function row_of(engine: engine_t; id: id_t): row_t;
begin
  return engine * IDS + id;
end;

function row_data(bank: bank_t; row: row_t): data_t;
begin
  return bank * ROWS + row;
end;

function next_id(id: id_t): id_t;
begin
  if id = IDS - 1 then
    return 0;
  else
    return id + 1;
  endif;
end;

function next_engine(engine: engine_t): engine_t;
begin
  if engine = ENGINES - 1 then
    return 0;
  else
    return engine + 1;
  endif;
end;

function competes(engine: engine_t; bank: bank_t): boolean;
begin
  return count[engine] > 0
       & decision[engine] = NO_DECISION
       & queue[engine][0].bank = bank;
end;

procedure clear_request(var entry: request_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_read(var entry: read_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_return(var entry: return_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- Reset

startstate "reset"
begin
  for e: engine_t do
    credits[e] := DEPTH;
    next_issue[e] := 0;
    next_return[e] := 0;
    for i: id_t do
      status[e][i] := FREE;
      undefine issued[e][i];
    endfor;
    clear_request(request[e]);
    for s: slot_t do
      clear_request(queue[e][s]);
    endfor;
    count[e] := 0;
    decision[e] := NO_DECISION;
    credit_link[e] := 0;
    undefine tags[e];
    tag_count[e] := 0;
    clear_return(returned[e]);
  endfor;

  for b: bank_t do
    pointer[b] := 0;
    clear_read(address[b]);
    clear_return(output[b]);
  endfor;
end;

-- Engine issues a read

ruleset e: engine_t; b: bank_t do
  rule "engine issues REQUEST"
    credits[e] > 0
    & !request[e].valid
    & status[e][next_issue[e]] = FREE
  ==>
  var id: id_t;
  begin
    id := next_issue[e];
    credits[e] := credits[e] - 1;
    request[e].valid := true;
    request[e].id := id;
    request[e].bank := b;
    request[e].row := row_of(e, id);
    status[e][id] := ISSUED;
    issued[e][id].bank := b;
    issued[e][id].row := row_of(e, id);
    next_issue[e] := next_id(id);
  end;
endruleset;

-- Port takes a REQUEST into its queue

ruleset e: engine_t do
  rule "port receives REQUEST"
    request[e].valid
  ==>
  begin
    if count[e] = DEPTH then
      error "REQUEST into a full replay queue";
    endif;
    queue[e][count[e]] := request[e];
    count[e] := count[e] + 1;
    clear_request(request[e]);
  end;
endruleset;

-- Arbiter decides between the competing heads

-- Hold a decision until the bank has taken the last READ into its address
-- register. In hardware the bank takes one read every cycle, so this stands
-- for one grant per bank and cycle.
ruleset b: bank_t do
  rule "arbiter sends GRANT, REPLAY and READ"
    !address[b].valid
    & exists e: engine_t do competes(e, b) endexists
  ==>
  var winner: engine_t;
      found: boolean;
      candidate: engine_t;
      grants: 0..ENGINES;
      id: id_t;
  begin
    found := false;
    candidate := pointer[b];
    for k: engine_t do
      if !found & competes(candidate, b) then
        winner := candidate;
        found := true;
      endif;
      candidate := next_engine(candidate);
    endfor;

    grants := 0;
    for e: engine_t do
      if competes(e, b) then
        if e = winner then
          decision[e] := GRANT;
          grants := grants + 1;
        else
          decision[e] := REPLAY;
        endif;
      endif;
    endfor;
    if grants != 1 then
      error "bank granted to more than one request";
    endif;

    id := queue[winner][0].id;
    if status[winner][id] != ISSUED then
      error "request granted twice";
    endif;
    status[winner][id] := GRANTED;

    address[b].valid := true;
    address[b].engine := winner;
    address[b].id := id;
    address[b].row := queue[winner][0].row;
    pointer[b] := next_engine(winner);

    if tag_count[winner] = IDS then
      error "more grant tags than request ids";
    endif;
    tags[winner][tag_count[winner]] := b;
    tag_count[winner] := tag_count[winner] + 1;
  end;
endruleset;

-- Port acts on GRANT or REPLAY

ruleset e: engine_t do
  rule "port receives GRANT"
    decision[e] = GRANT
  ==>
  begin
    if count[e] = 0 then
      error "GRANT for an empty port";
    endif;
    for s: slot_t do
      if s < DEPTH - 1 then
        queue[e][s] := queue[e][s + 1];
      endif;
    endfor;
    clear_request(queue[e][DEPTH - 1]);
    count[e] := count[e] - 1;
    decision[e] := NO_DECISION;
    if credit_link[e] = DEPTH then
      error "CREDIT beyond the queue depth";
    endif;
    credit_link[e] := credit_link[e] + 1;
  end;

  rule "port receives REPLAY"
    decision[e] = REPLAY
  ==>
  begin
    if count[e] = 0 then
      error "REPLAY for an empty port";
    endif;
    decision[e] := NO_DECISION;
  end;
endruleset;

-- Engine takes a CREDIT

ruleset e: engine_t do
  rule "engine receives CREDIT"
    credit_link[e] > 0
  ==>
  begin
    if credits[e] = DEPTH then
      error "CREDIT to an engine that holds every credit";
    endif;
    credits[e] := credits[e] + 1;
    credit_link[e] := credit_link[e] - 1;
  end;
endruleset;

-- Bank reads its row

ruleset b: bank_t do
  rule "bank receives READ"
    address[b].valid
    & !output[b].valid
  ==>
  begin
    output[b].valid := true;
    output[b].engine := address[b].engine;
    output[b].id := address[b].id;
    output[b].data := row_data(b, address[b].row);
    clear_read(address[b]);
  end;
endruleset;

-- Return multiplexer passes a RETURN to the centre register

-- Take a return only from the bank named by the oldest grant tag. The
-- hardware gets the same order from one fixed read latency on every bank.
ruleset e: engine_t do
  rule "return register receives RETURN"
    !returned[e].valid
    & tag_count[e] > 0
    & output[tags[e][0]].valid
    & output[tags[e][0]].engine = e
  ==>
  var bank: bank_t;
  begin
    bank := tags[e][0];
    returned[e] := output[bank];
    clear_return(output[bank]);

    for t: tag_slot_t do
      if t + 1 < tag_count[e] then
        tags[e][t] := tags[e][t + 1];
      endif;
    endfor;
    tag_count[e] := tag_count[e] - 1;
    undefine tags[e][tag_count[e]];
  end;
endruleset;

-- Engine takes a RETURN

ruleset e: engine_t do
  rule "engine receives RETURN"
    returned[e].valid
  ==>
  var id: id_t;
  begin
    id := returned[e].id;
    if returned[e].engine != e then
      error "RETURN delivered to another engine";
    endif;
    if status[e][id] != GRANTED then
      error "RETURN for a request that holds no grant";
    endif;
    if id != next_return[e] then
      error "RETURN out of issue order";
    endif;
    if returned[e].data != row_data(issued[e][id].bank, issued[e][id].row) then
      error "RETURN carries another row";
    endif;
    status[e][id] := FREE;
    undefine issued[e][id];
    next_return[e] := next_id(id);
    clear_return(returned[e]);
  end;
endruleset;

-- Properties

invariant "credits conserved"
  forall e: engine_t do
    credits[e] + credit_link[e] + (request[e].valid ? 1 : 0) + count[e] = DEPTH
  endforall;

-- Count every place that can hold a request, so a request that is lost or
-- copied shows up at once and not only when its return arrives.
function copies(e: engine_t; id: id_t): 0..8;
var total: 0..8;
begin
  total := 0;
  if request[e].valid & request[e].id = id then
    total := total + 1;
  endif;
  for s: slot_t do
    if s < count[e] & !(s = 0 & decision[e] = GRANT) then
      if queue[e][s].id = id then
        total := total + 1;
      endif;
    endif;
  endfor;
  for b: bank_t do
    if address[b].valid & address[b].engine = e & address[b].id = id then
      total := total + 1;
    endif;
    if output[b].valid & output[b].engine = e & output[b].id = id then
      total := total + 1;
    endif;
  endfor;
  if returned[e].valid & returned[e].id = id then
    total := total + 1;
  endif;
  return total;
end;

invariant "every outstanding request held exactly once"
  forall e: engine_t do
    forall i: id_t do
      (status[e][i] = FREE -> copies(e, i) = 0)
      & (status[e][i] != FREE -> copies(e, i) = 1)
    endforall
  endforall;

invariant "granted requests have left the queue"
  forall e: engine_t do
    forall s: slot_t do
      s < count[e] -> (status[e][queue[e][s].id] = ISSUED
                       | (s = 0 & decision[e] = GRANT))
    endforall
  endforall;

liveness "every issued request returned"
  forall e: engine_t do
    forall i: id_t do
      status[e][i] = FREE
    endforall
  endforall;
