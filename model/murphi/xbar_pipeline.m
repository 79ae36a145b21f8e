-- Crossbar pipeline model

const
  ENGINES: 2;
  BANKS: 2;
  -- Use depth 3 because at depth 2 with two engines the credit loop never
  -- lets a newer request wait behind a head that loses.
  DEPTH: 3;
  IDS: DEPTH;
  ROWS: ENGINES * IDS;

  -- one factor of (BANKS + 1) choices per engine
  INPUTS: (BANKS + 1) * (BANKS + 1);

type
  engine_t: 0..ENGINES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  data_t: 0..BANKS*ROWS-1;
  id_t: 0..IDS-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  wait_t: 0..ENGINES-1;
  choice_t: 0..BANKS;
  inputs_t: 0..INPUTS-1;

  status_t: enum { FREE, QUEUED, GRANTED };

  entry_t: record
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

  word_t: record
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
  -- engine side
  credits: array [engine_t] of count_t;
  request: array [engine_t] of entry_t;
  input: array [engine_t] of word_t;

  -- scoreboards
  status: array [engine_t] of array [id_t] of status_t;
  issued: array [engine_t] of array [id_t] of issued_t;
  next_issue: array [engine_t] of id_t;
  next_return: array [engine_t] of id_t;

  -- crossbar centre
  queue: array [engine_t] of array [slot_t] of entry_t;
  read_pointer: array [engine_t] of slot_t;
  count: array [engine_t] of count_t;
  credit_return: array [engine_t] of boolean;
  pointer: array [bank_t] of engine_t;
  returned: array [engine_t] of word_t;

  -- banks
  address: array [bank_t] of read_t;
  sram: array [bank_t] of word_t;

  -- cycles the current head has lost in a row
  wait: array [engine_t] of wait_t;

-- Functions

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

function slot_after(slot: slot_t; steps: count_t): slot_t;
begin
  return (slot + steps) % DEPTH;
end;

function choice(engine: engine_t; inputs: inputs_t): choice_t;
var rest: 0..INPUTS-1;
begin
  rest := inputs;
  for e: engine_t do
    if e < engine then
      rest := rest / (BANKS + 1);
    endif;
  endfor;
  return rest % (BANKS + 1);
end;

-- Let a credit pulse be spent in its own cycle, as the engine does, so the
-- request register can reload in the cycle after the pulse.
function may_issue(engine: engine_t): boolean;
begin
  return (credits[engine] > 0 | credit_return[engine])
       & status[engine][next_issue[engine]] = FREE;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_read(var entry: read_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_word(var entry: word_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- Check a return in the engine input register and free its id

procedure accept_return(e: engine_t);
var id: id_t;
begin
  id := input[e].id;
  if input[e].engine != e then
    error "return delivered to another engine";
  endif;
  if status[e][id] != GRANTED then
    error "return for a request that holds no grant";
  endif;
  if id != next_return[e] then
    error "return out of issue order";
  endif;
  if input[e].data != row_data(issued[e][id].bank, issued[e][id].row) then
    error "return carries another row";
  endif;
  status[e][id] := FREE;
  undefine issued[e][id];
  next_return[e] := next_id(id);
end;

-- Reset

startstate "reset"
begin
  for e: engine_t do
    credits[e] := DEPTH;
    clear_entry(request[e]);
    clear_word(input[e]);
    for i: id_t do
      status[e][i] := FREE;
      undefine issued[e][i];
    endfor;
    next_issue[e] := 0;
    next_return[e] := 0;
    for s: slot_t do
      clear_entry(queue[e][s]);
    endfor;
    read_pointer[e] := 0;
    count[e] := 0;
    credit_return[e] := false;
    clear_word(returned[e]);
    wait[e] := 0;
  endfor;

  for b: bank_t do
    pointer[b] := 0;
    clear_read(address[b]);
    clear_word(sram[b]);
  endfor;
end;

-- One clock cycle

-- Every register is computed from the values before the edge, so the stages
-- are updated from the engine input register backwards.
ruleset inputs: inputs_t do
  rule "clock"
    forall e: engine_t do
      choice(e, inputs) = 0 | may_issue(e)
    endforall
  ==>
  var has_head: array [engine_t] of boolean;
      head_id: array [engine_t] of id_t;
      second_id: array [engine_t] of id_t;
      granted: array [engine_t] of boolean;
      pushed: array [engine_t] of boolean;
      expected: id_t;
      found: boolean;
      winner: engine_t;
      candidate: engine_t;
      slot: slot_t;
      head: slot_t;
      engine: engine_t;
      bank: choice_t;
      id: id_t;
  begin
    -- retire engine input registers
    for e: engine_t do
      if input[e].valid then
        accept_return(e);
      endif;
      input[e] := returned[e];
    endfor;

    -- steer SRAM outputs by grant tag
    for e: engine_t do
      clear_word(returned[e]);
    endfor;
    for b: bank_t do
      if sram[b].valid then
        engine := sram[b].engine;
        if returned[engine].valid then
          error "two returns for one engine in one cycle";
        endif;
        returned[engine] := sram[b];
      endif;
    endfor;

    -- read banks
    for b: bank_t do
      if address[b].valid then
        sram[b].valid := true;
        sram[b].engine := address[b].engine;
        sram[b].id := address[b].id;
        sram[b].data := row_data(b, address[b].row);
      else
        clear_word(sram[b]);
      endif;
    endfor;

    -- note heads before the grant
    for e: engine_t do
      has_head[e] := count[e] > 0;
      granted[e] := false;
      undefine head_id[e];
      undefine second_id[e];
      if count[e] > 0 then
        head_id[e] := queue[e][read_pointer[e]].id;
      endif;
      if count[e] > 1 then
        second_id[e] := queue[e][slot_after(read_pointer[e], 1)].id;
      endif;
    endfor;

    -- grant each bank to one head
    for b: bank_t do
      found := false;
      candidate := pointer[b];
      for k: engine_t do
        if !found & count[candidate] > 0 then
          if queue[candidate][read_pointer[candidate]].bank = b then
            winner := candidate;
            found := true;
          endif;
        endif;
        candidate := next_engine(candidate);
      endfor;

      if found then
        if granted[winner] then
          error "one head granted by two banks";
        endif;
        granted[winner] := true;
        head := read_pointer[winner];
        id := queue[winner][head].id;
        if status[winner][id] != QUEUED then
          error "request granted twice";
        endif;
        status[winner][id] := GRANTED;
        address[b].valid := true;
        address[b].engine := winner;
        address[b].id := id;
        address[b].row := queue[winner][head].row;
        pointer[b] := next_engine(winner);
      else
        clear_read(address[b]);
      endif;
    endfor;

    -- pop granted heads, replay the others
    for e: engine_t do
      if granted[e] then
        clear_entry(queue[e][read_pointer[e]]);
        read_pointer[e] := slot_after(read_pointer[e], 1);
        count[e] := count[e] - 1;
        wait[e] := 0;
      elsif has_head[e] then
        if wait[e] = ENGINES - 1 then
          error "head lost its bank more than ENGINES - 1 cycles in a row";
        endif;
        wait[e] := wait[e] + 1;
      endif;
    endfor;

    -- move request registers into the queues
    for e: engine_t do
      pushed[e] := request[e].valid;
      if request[e].valid then
        if count[e] = DEPTH then
          error "request into a full replay queue";
        endif;
        slot := slot_after(read_pointer[e], count[e]);
        queue[e][slot] := request[e];
        count[e] := count[e] + 1;
      endif;
    endfor;

    -- check the head for the next cycle
    for e: engine_t do
      found := true;
      if has_head[e] & !granted[e] then
        expected := head_id[e];
      elsif has_head[e] & !isundefined(second_id[e]) then
        expected := second_id[e];
      elsif pushed[e] then
        expected := request[e].id;
      else
        found := false;
      endif;
      if found then
        if count[e] = 0 then
          error "queue lost its next head";
        endif;
        if queue[e][read_pointer[e]].id != expected then
          error "wrong head after grant or replay";
        endif;
      endif;
    endfor;

    -- count credits, register the credit pulses
    for e: engine_t do
      bank := choice(e, inputs);
      if credit_return[e] then
        credits[e] := credits[e] + 1;
      endif;
      if bank != 0 then
        credits[e] := credits[e] - 1;
      endif;
      credit_return[e] := granted[e];
    endfor;

    -- issue new reads into the request registers
    for e: engine_t do
      bank := choice(e, inputs);
      if bank = 0 then
        clear_entry(request[e]);
      else
        id := next_issue[e];
        request[e].valid := true;
        request[e].id := id;
        request[e].bank := bank - 1;
        request[e].row := row_of(e, id);
        status[e][id] := QUEUED;
        issued[e][id].bank := bank - 1;
        issued[e][id].row := row_of(e, id);
        next_issue[e] := next_id(id);
      endif;
    endfor;
  end;
endruleset;

-- Properties

invariant "credits conserved"
  forall e: engine_t do
    credits[e] + (credit_return[e] ? 1 : 0) + (request[e].valid ? 1 : 0) + count[e] = DEPTH
  endforall;

function queued_copies(e: engine_t; id: id_t): 0..2;
var total: 0..2;
begin
  total := 0;
  if request[e].valid & request[e].id = id then
    total := total + 1;
  endif;
  for k: slot_t do
    if k < count[e] then
      if queue[e][slot_after(read_pointer[e], k)].id = id then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

function granted_copies(e: engine_t; id: id_t): 0..8;
var total: 0..8;
begin
  total := 0;
  for b: bank_t do
    if address[b].valid & address[b].engine = e & address[b].id = id then
      total := total + 1;
    endif;
    if sram[b].valid & sram[b].engine = e & sram[b].id = id then
      total := total + 1;
    endif;
  endfor;
  if returned[e].valid & returned[e].id = id then
    total := total + 1;
  endif;
  if input[e].valid & input[e].id = id then
    total := total + 1;
  endif;
  return total;
end;

invariant "every outstanding request held exactly once"
  forall e: engine_t do
    forall i: id_t do
      (status[e][i] = FREE -> queued_copies(e, i) + granted_copies(e, i) = 0)
      & (status[e][i] = QUEUED -> queued_copies(e, i) = 1 & granted_copies(e, i) = 0)
      & (status[e][i] = GRANTED -> queued_copies(e, i) = 0 & granted_copies(e, i) = 1)
    endforall
  endforall;

invariant "queue holds requests in issue order"
  forall e: engine_t do
    forall k: slot_t do
      (k + 1 < count[e])
        -> queue[e][slot_after(read_pointer[e], k + 1)].id
           = next_id(queue[e][slot_after(read_pointer[e], k)].id)
    endforall
  endforall;

liveness "every issued request returned"
  forall e: engine_t do
    forall i: id_t do
      status[e][i] = FREE
    endforall
  endforall;
