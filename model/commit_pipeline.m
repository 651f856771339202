-- Tracker and commit pipeline of Cuphea-WCOB, one rule firing per core cycle

const
  SOURCES: 2;
  LINKS: 2;
  BANKS: 2;
  PORTS: 2;
  WINDOW: 4;
  SEQS: 8;
  RUN: 2;
  FIFO_DEPTH: 1;
  QUEUE_DEPTH: 2;
  MAX_WRITE_WAIT: 2;

  -- rules the model can be run without
  ORDER_RULE: true;
  OLDEST_ELIGIBLE: true;
  RESERVATION: true;

type
  source_t: 0..SOURCES-1;
  link_t: 0..LINKS-1;
  bank_t: 0..BANKS-1;
  port_t: 0..PORTS-1;
  seq_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  length_t: 0..RUN;
  fifo_count_t: 0..FIFO_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  wait_t: 0..MAX_WRITE_WAIT;

  -- sector stands for the sector address and is also its home port. The
  -- sender gives consecutive stores of a source pairs of sectors, with the
  -- pairs of the two sources out of step.
  store_t: record
    source: source_t;
    seq: seq_t;
    sector: port_t;
  end;

  fifo_t: record
    count: fifo_count_t;
    entry: array [0..FIFO_DEPTH-1] of store_t;
    refused: 0..2;
    wait: wait_t;
  end;

  transfer_t: record
    source: source_t;
    first: seq_t;
    count: 1..RUN;
  end;

  queue_t: record
    count: queue_count_t;
    entry: array [0..QUEUE_DEPTH-1] of transfer_t;
  end;

  output_t: record
    valid: boolean;
    transfer: transfer_t;
  end;

  run_t: record
    valid: boolean;
    source: source_t;
    head: seq_t;
    length: length_t;
  end;

  read_t: record
    valid: boolean;
    length: length_t;
    store: array [0..RUN-1] of store_t;
  end;

  queues_t: array [port_t] of queue_t;
  outputs_t: array [port_t] of output_t;
  leaves_t: array [source_t] of seq_t;

  -- SRAM word of a slot; undefined once read and not yet written again
  word_t: record
    seq: seq_t;
    sector: port_t;
  end;

  -- input of one cycle: nothing, or one store from the sender on one link
  arrival_t: 0..LINKS*SOURCES;

var
  -- tracker
  valid: array [source_t] of array [slot_t] of boolean;
  head: array [source_t] of seq_t;
  window: array [source_t] of array [0..RUN-1] of boolean;
  source_turn: source_t;

  -- banks
  sram: array [source_t] of array [slot_t] of word_t;
  fifo: array [link_t] of fifo_t;
  reserved: array [bank_t] of boolean;
  write_turn: link_t;

  -- commit
  run: run_t;
  read: read_t;
  queue: queues_t;
  output: outputs_t;

  -- first sequence number of the next transfer to leave, which stands in for the age matrix
  leave: leaves_t;

  -- sender and home slice
  base: array [source_t] of seq_t;
  next: array [source_t] of seq_t;
  expected: array [source_t] of seq_t;

function bank_of(s: source_t; q: seq_t): bank_t;
begin
  return (q + s) % BANKS;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function in_flight(): 0..2*RUN;
begin
  return run.length + read.length;
end;

-- decode of the one-cycle input
function arrival_link(code: arrival_t): link_t;
begin
  return (code - 1) / SOURCES;
end;

function arrival_source(code: arrival_t): source_t;
begin
  return (code - 1) % SOURCES;
end;

function arrival_possible(code: arrival_t): boolean;
begin
  return code = 0
    | (distance(next[arrival_source(code)], base[arrival_source(code)]) < WINDOW & fifo[arrival_link(code)].count < FIFO_DEPTH);
end;

function held(t: transfer_t; p: port_t; queues: queues_t; outputs: outputs_t; leave_now: leaves_t): boolean;
begin
  if !ORDER_RULE then
    return false;
  end;
  return (outputs[1 - p].valid & outputs[1 - p].transfer.source = t.source)
    | exists other: port_t do exists f: 0..QUEUE_DEPTH-1 do
        f < queues[other].count
        & queues[other].entry[f].source = t.source
        & distance(queues[other].entry[f].first, leave_now[t.source]) < distance(t.first, leave_now[t.source])
      end end;
end;

procedure append(p: port_t; s: source_t; q: seq_t; n: length_t);
var position: queue_count_t;
begin
  assert queue[p].count < QUEUE_DEPTH "output queue overflow";
  position := queue[p].count;
  queue[p].entry[position].source := s;
  queue[p].entry[position].first := q;
  queue[p].entry[position].count := n;
  queue[p].count := position + 1;
end;

procedure remove(p: port_t; position: queue_count_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i >= position & i + 1 < queue[p].count then
      queue[p].entry[i] := queue[p].entry[i + 1];
    end;
  end;
  queue[p].count := queue[p].count - 1;
  undefine queue[p].entry[queue[p].count];
end;

procedure pop(l: link_t);
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < fifo[l].count then
      fifo[l].entry[i] := fifo[l].entry[i + 1];
    end;
  end;
  fifo[l].count := fifo[l].count - 1;
  undefine fifo[l].entry[fifo[l].count];
end;

ruleset arrival: arrival_t; ready0: boolean; ready1: boolean do
rule "core clock"
  arrival_possible(arrival)
==>
var
  old_valid: array [source_t] of array [slot_t] of boolean;
  old_head: array [source_t] of seq_t;
  old_window: array [source_t] of array [0..RUN-1] of boolean;
  old_reserved: array [bank_t] of boolean;
  old_leave: leaves_t;
  old_queue: queues_t;
  old_output: outputs_t;
  old_run: run_t;
  old_read: read_t;
  old_count: array [port_t] of queue_count_t;
  old_in_flight: 0..2*RUN;
  ready: array [port_t] of boolean;
  read_bank: array [bank_t] of boolean;
  wants: array [link_t] of boolean;
  granted: array [link_t] of boolean;
  written: array [source_t] of array [slot_t] of boolean;
  store: store_t;
  b: bank_t;
  q: seq_t;
  i: slot_t;
  length: array [source_t] of length_t;
  chosen: 0..SOURCES;
  candidate: source_t;
  n: length_t;
  found: boolean;
  position: queue_count_t;
  transfer: transfer_t;
  start: 0..RUN;
  l: link_t;
  s: source_t;
begin
  old_valid := valid;
  old_head := head;
  old_window := window;
  old_reserved := reserved;
  old_leave := leave;
  old_queue := queue;
  old_output := output;
  old_run := run;
  old_read := read;
  old_in_flight := in_flight();
  for p: port_t do
    old_count[p] := queue[p].count;
  end;
  ready[0] := ready0;
  ready[1] := ready1;

  -- home ports: offer, transfer and reload
  for p: port_t do
    if output[p].valid & ready[p] then
      transfer := output[p].transfer;
      assert transfer.first = expected[transfer.source] "home port out of sequence order";
      expected[transfer.source] := (transfer.first + transfer.count) % SEQS;
      leave[transfer.source] := (leave[transfer.source] + transfer.count) % SEQS;
      output[p].valid := false;
      undefine output[p].transfer;
    end;

    -- a transfer is held back by an older one of its source in either queue, or in the other port's register
    if !output[p].valid then
      found := false;
      for e: 0..QUEUE_DEPTH-1 do
        if !found & e < queue[p].count & (OLDEST_ELIGIBLE | e = 0) then
          if !held(queue[p].entry[e], p, old_queue, old_output, old_leave) then
            found := true;
            position := e;
          end;
        end;
      end;
      if found then
        output[p].valid := true;
        output[p].transfer := queue[p].entry[position];
        remove(p, position);
      else
        assert !exists e: 0..QUEUE_DEPTH-1 do
          e < queue[p].count & !held(queue[p].entry[e], p, old_queue, old_output, old_leave)
        end "home port idle while a transfer may leave";
      end;
    end;
  end;

  -- merge the read register into the output queues
  if old_read.valid then
    start := 0;
    for j: 0..RUN-1 do
      if j < old_read.length then
        if j + 1 = old_read.length then
          append(old_read.store[start].sector, old_read.store[start].source, old_read.store[start].seq, j + 1 - start);
        elsif old_read.store[j + 1].sector != old_read.store[start].sector then
          append(old_read.store[start].sector, old_read.store[start].source, old_read.store[start].seq, j + 1 - start);
          start := j + 1;
        end;
      end;
    end;
  end;
  read.valid := false;
  read.length := 0;
  undefine read.store;

  -- commit reads, one cycle after the head check
  for bank: bank_t do
    read_bank[bank] := false;
  end;
  if old_run.valid then
    read.valid := true;
    read.length := old_run.length;
    for j: 0..RUN-1 do
      if j < old_run.length then
        q := (old_run.head + j) % SEQS;
        i := q % WINDOW;
        read_bank[bank_of(old_run.source, q)] := true;
        assert !isundefined(sram[old_run.source][i].seq) "read of an unwritten slot";
        assert sram[old_run.source][i].seq = q "read returns another store";
        read.store[j].source := old_run.source;
        read.store[j].seq := q;
        read.store[j].sector := sram[old_run.source][i].sector;
        undefine sram[old_run.source][i];
      end;
    end;
  end;

  -- bank arbitration of writes: a read wins, then links take turns
  for source: source_t do
    for slot: slot_t do
      written[source][slot] := false;
    end;
  end;
  for link: link_t do
    granted[link] := false;
    wants[link] := false;
    if fifo[link].count > 0 then
      store := fifo[link].entry[0];
      wants[link] := !read_bank[bank_of(store.source, store.seq)];
    end;
  end;
  for turn: 0..LINKS-1 do
    l := (write_turn + turn) % LINKS;
    if wants[l] then
      store := fifo[l].entry[0];
      b := bank_of(store.source, store.seq);
      if !exists other: link_t do granted[other] & bank_of(fifo[other].entry[0].source, fifo[other].entry[0].seq) = b end then
        granted[l] := true;
      end;
    end;
  end;
  for link: link_t do
    if fifo[link].count > 0 then
      store := fifo[link].entry[0];
      b := bank_of(store.source, store.seq);
      if granted[link] then
        i := store.seq % WINDOW;
        assert distance(store.seq, old_head[store.source]) < WINDOW & !old_valid[store.source][i] "store of the sender dropped";
        valid[store.source][i] := true;
        written[store.source][i] := true;
        sram[store.source][i].seq := store.seq;
        sram[store.source][i].sector := store.sector;
        pop(link);
        fifo[link].refused := 0;
        fifo[link].wait := 0;
        reserved[b] := false;
        write_turn := (link + 1) % LINKS;
      else
        assert fifo[link].wait < MAX_WRITE_WAIT "write starved";
        fifo[link].wait := fifo[link].wait + 1;
        if fifo[link].refused < 2 then
          fifo[link].refused := fifo[link].refused + 1;
        end;
        if fifo[link].refused = 2 & RESERVATION then
          reserved[b] := true;
        end;
      end;
    end;
  end;

  -- head check: window bits cut at the first empty slot or reserved bank
  for source: source_t do
    length[source] := 0;
    found := true;
    for j: 0..RUN-1 do
      if found & old_window[source][j] & !old_reserved[bank_of(source, (old_head[source] + j) % SEQS)] then
        length[source] := j + 1;
      else
        found := false;
      end;
    end;
    -- room for the whole run on either port, beside what is in flight
    for p: port_t do
      if old_count[p] + old_in_flight + length[source] > QUEUE_DEPTH then
        length[source] := 0;
      end;
    end;
  end;
  chosen := SOURCES;
  for turn: 0..SOURCES-1 do
    candidate := (source_turn + turn) % SOURCES;
    if chosen = SOURCES & length[candidate] > 0 then
      chosen := candidate;
    end;
  end;

  run.valid := false;
  run.length := 0;
  undefine run.source;
  undefine run.head;
  if chosen < SOURCES then
    s := chosen;
    n := length[s];
    run.valid := true;
    run.source := s;
    run.head := old_head[s];
    run.length := n;
    for j: 0..RUN-1 do
      if j < n then
        i := (old_head[s] + j) % WINDOW;
        assert !written[s][i] "slot written as it is committed";
        valid[s][i] := false;
      end;
    end;
    head[s] := (old_head[s] + n) % SEQS;
    base[s] := (base[s] + n) % SEQS;
    source_turn := (s + 1) % SOURCES;
  end;

  -- window registers follow the head and this cycle's writes
  for source: source_t do
    for j: 0..RUN-1 do
      if chosen = source then
        n := length[source];
      else
        n := 0;
      end;
      if j + n < RUN then
        window[source][j] := old_window[source][j + n];
      else
        window[source][j] := old_valid[source][(old_head[source] + n + j) % WINDOW];
      end;
      if written[source][(old_head[source] + n + j) % WINDOW] then
        window[source][j] := true;
      end;
    end;
  end;

  -- the sender puts its next store on either link
  if arrival > 0 then
    l := arrival_link(arrival);
    s := arrival_source(arrival);
    q := next[s];
    next[s] := (q + 1) % SEQS;
    fifo[l].entry[fifo[l].count].source := s;
    fifo[l].entry[fifo[l].count].seq := q;
    fifo[l].entry[fifo[l].count].sector := ((q + s) / 2) % PORTS;
    fifo[l].count := fifo[l].count + 1;
  end;
end;
end;

startstate
begin
  for s: source_t do
    for i: slot_t do
      valid[s][i] := false;
    end;
    for j: 0..RUN-1 do
      window[s][j] := false;
    end;
    head[s] := 0;
    base[s] := 0;
    next[s] := 0;
    expected[s] := 0;
    leave[s] := 0;
  end;
  undefine sram;
  for l: link_t do
    fifo[l].count := 0;
    undefine fifo[l].entry;
    fifo[l].refused := 0;
    fifo[l].wait := 0;
  end;
  for b: bank_t do
    reserved[b] := false;
  end;
  write_turn := 0;
  source_turn := 0;
  run.valid := false;
  run.length := 0;
  undefine run.source;
  undefine run.head;
  read.valid := false;
  read.length := 0;
  undefine read.store;
  for p: port_t do
    queue[p].count := 0;
    undefine queue[p].entry;
    output[p].valid := false;
    undefine output[p].transfer;
  end;
end;

invariant "window registers match the bitmap"
  forall s: source_t do forall j: 0..RUN-1 do
    window[s][j] = valid[s][(head[s] + j) % WINDOW]
  end end;

invariant "valid slot holds its own store"
  forall s: source_t do forall i: slot_t do
    valid[s][i] -> (!isundefined(sram[s][i].seq) & sram[s][i].seq % WINDOW = i)
  end end;
