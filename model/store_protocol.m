-- Store protocol of Cuphea-WCOB between the sender, the links and the slots

const
  SOURCES: 1;
  LINKS: 2;
  -- A window of 2 keeps the run short. It opens no gap while a release is on
  -- its way, so no resent copy falls a window behind the head, and the variant
  -- without the lag bound uses a window of 3.
  WINDOW: 2;
  SEQS: 4;
  LINK_DEPTH: 3;
  RETURN_DEPTH: 4;
  LOSSES_PER_LINK: 2;
  MAX_RESETS: 1;
  -- Requests carry 8-bit tags. Two values suffice here because the sender
  -- does not use a tag again while a response with it can still arrive.
  TAGS: 2;

  -- protocol choices, each of which the model was also run without
  RESTART_REPEAT: true;
  RESTART_AFTER_READ_ONLY: true;
  IGNORE_STALE_RESPONSES: true;
  ORDERED_RETURN: true;
  IDLE_RESEND: true;
  DUPLICATE_LAG_BOUND: true;
  GIVE_UP_READS: true;
  TAG_REUSE_AFTER_RESPONSE: true;

type
  source_t: 0..SOURCES-1;
  -- the links are alike, so mirrored states are checked once
  link_t: scalarset(LINKS);
  seq_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  epoch_t: 0..MAX_RESETS;
  count_t: 0..WINDOW;
  depth_t: 0..LINK_DEPTH;
  return_depth_t: 0..RETURN_DEPTH;
  loss_t: 0..LOSSES_PER_LINK;
  tag_t: 0..TAGS-1;

  packet_kind_t: enum { STORE, RESTART, STATUS_READ };
  return_kind_t: enum { RELEASE, RESPONSE };
  link_mode_t: enum { SEND_RESTART, SEND_READ, WAIT_READ, RUNNING };

  -- epoch is the number of core resets the sender knew of when it sent the packet
  packet_t: record
    kind: packet_kind_t;
    source: source_t;
    seq: seq_t;
    epoch: epoch_t;
    tag: tag_t;
  end;

  link_queue_t: record
    count: depth_t;
    entry: array [0..LINK_DEPTH-1] of packet_t;
  end;

  slot_entry_t: record
    valid: boolean;
    seq: seq_t;
    epoch: epoch_t;
  end;

  return_t: record
    kind: return_kind_t;
    source: source_t;
    count: count_t;
    link: link_t;
    restarted: boolean;
    epoch: epoch_t;
    tag: tag_t;
    current: boolean;
  end;

  return_queue_t: record
    count: return_depth_t;
    entry: array [0..RETURN_DEPTH-1] of return_t;
  end;

var
  -- block
  slot: array [source_t] of array [slot_t] of slot_entry_t;
  head: array [source_t] of seq_t;
  gap: array [source_t] of boolean;
  restart_seen: array [link_t] of boolean;
  block_epoch: epoch_t;

  -- links and the return path
  link: array [link_t] of link_queue_t;
  returns: return_queue_t;
  losses: array [link_t] of loss_t;

  -- sender
  base: array [source_t] of seq_t;
  next: array [source_t] of seq_t;
  quiet: array [source_t] of boolean;
  mode: array [link_t] of link_mode_t;
  read_tag: array [link_t] of tag_t;
  sender_epoch: epoch_t;
  zero_expected: 0..SOURCES;

-- sequence arithmetic

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function outstanding(s: source_t): count_t;
begin
  return distance(next[s], base[s]);
end;

-- link queues

function link_room(l: link_t): boolean;
begin
  return link[l].count < LINK_DEPTH;
end;

procedure push(l: link_t; k: packet_kind_t; s: source_t; q: seq_t; t: tag_t);
var position: depth_t;
begin
  position := link[l].count;
  link[l].entry[position].kind := k;
  link[l].entry[position].source := s;
  link[l].entry[position].seq := q;
  link[l].entry[position].epoch := sender_epoch;
  link[l].entry[position].tag := t;
  link[l].count := position + 1;
end;

procedure pop(l: link_t);
begin
  for i: 0..LINK_DEPTH-1 do
    if i + 1 < link[l].count then
      link[l].entry[i] := link[l].entry[i + 1];
    end;
  end;
  link[l].count := link[l].count - 1;
  undefine link[l].entry[link[l].count];
end;

function read_on_link(l: link_t): boolean;
begin
  for i: 0..LINK_DEPTH-1 do
    if i < link[l].count then
      if link[l].entry[i].kind = STATUS_READ then
        return true;
      end;
    end;
  end;
  return false;
end;

function store_in_flight(s: source_t; q: seq_t): boolean;
begin
  for l: link_t do
    for i: 0..LINK_DEPTH-1 do
      if i < link[l].count then
        if link[l].entry[i].kind = STORE & link[l].entry[i].source = s & link[l].entry[i].seq = q then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- A duplicate is dropped while the head is at most WINDOW past it. The real
-- links deliver or lose a packet long before its source commits 64 newer
-- stores, so the model holds back a commit that would move the head further.
function lag_exceeded(s: source_t): boolean;
begin
  if !DUPLICATE_LAG_BOUND then
    return false;
  end;
  for l: link_t do
    for i: 0..LINK_DEPTH-1 do
      if i < link[l].count then
        if link[l].entry[i].kind = STORE & link[l].entry[i].source = s & distance(head[s], link[l].entry[i].seq) = WINDOW then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- return path

function return_room(n: return_depth_t): boolean;
begin
  return returns.count + n <= RETURN_DEPTH;
end;

procedure send_release(s: source_t; n: count_t);
var position: return_depth_t;
begin
  position := returns.count;
  returns.entry[position].kind := RELEASE;
  returns.entry[position].source := s;
  returns.entry[position].count := n;
  returns.count := position + 1;
end;

-- current is a check only and tells whether the response answers the read
-- the sender waits for. The sender itself sees the tag alone.
procedure send_response(l: link_t; restarted: boolean; e: epoch_t; t: tag_t; current: boolean);
var position: return_depth_t;
begin
  position := returns.count;
  returns.entry[position].kind := RESPONSE;
  returns.entry[position].link := l;
  returns.entry[position].restarted := restarted;
  returns.entry[position].epoch := e;
  returns.entry[position].tag := t;
  returns.entry[position].current := current;
  returns.count := position + 1;
end;

procedure remove_return(position: return_depth_t);
begin
  for i: 0..RETURN_DEPTH-1 do
    if i >= position & i + 1 < returns.count then
      returns.entry[i] := returns.entry[i + 1];
    end;
  end;
  returns.count := returns.count - 1;
  undefine returns.entry[returns.count];
end;

function release_pending(s: source_t): boolean;
begin
  for i: 0..RETURN_DEPTH-1 do
    if i < returns.count then
      if returns.entry[i].kind = RELEASE & returns.entry[i].source = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function response_pending(l: link_t; t: tag_t): boolean;
begin
  for i: 0..RETURN_DEPTH-1 do
    if i < returns.count then
      if returns.entry[i].kind = RESPONSE & returns.entry[i].link = l & returns.entry[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure retire_responses(l: link_t);
begin
  for i: 0..RETURN_DEPTH-1 do
    if i < returns.count then
      if returns.entry[i].kind = RESPONSE & returns.entry[i].link = l then
        returns.entry[i].current := false;
      end;
    end;
  end;
end;

-- With an unordered return path a response may overtake older releases.
function next_response(l: link_t): return_depth_t;
begin
  for i: 0..RETURN_DEPTH-1 do
    if i < returns.count then
      if returns.entry[i].kind = RESPONSE & returns.entry[i].link = l then
        if ORDERED_RETURN & i != 0 then
          return RETURN_DEPTH;
        end;
        return i;
      end;
    end;
  end;
  return RETURN_DEPTH;
end;

-- slots

procedure clear_slot(s: source_t; i: slot_t);
begin
  slot[s][i].valid := false;
  undefine slot[s][i].seq;
  undefine slot[s][i].epoch;
end;

function any_valid(s: source_t): boolean;
begin
  return exists i: slot_t do slot[s][i].valid end;
end;

-- sender stores

ruleset s: source_t; l: link_t do
  rule "send new store"
    mode[l] = RUNNING & !quiet[s] & outstanding(s) < WINDOW & link_room(l)
  ==>
  begin
    push(l, STORE, s, next[s], 0);
    next[s] := (next[s] + 1) % SEQS;
  end;

  -- the gap bit is read and cleared in one step
  rule "resend oldest on gap"
    gap[s] & mode[l] = RUNNING & outstanding(s) > 0 & link_room(l)
  ==>
  begin
    gap[s] := false;
    push(l, STORE, s, base[s], 0);
  end;

  -- A quiet source whose last store was lost has no later store to open a
  -- gap, so the sender resends its oldest store after a timeout of its own.
  rule "resend oldest when idle"
    IDLE_RESEND & quiet[s] & mode[l] = RUNNING & outstanding(s) > 0 & !gap[s]
    & !store_in_flight(s, base[s]) & !release_pending(s) & link_room(l)
  ==>
  begin
    push(l, STORE, s, base[s], 0);
  end;
end;

ruleset s: source_t do
  rule "source goes quiet"
    !quiet[s]
  ==>
  begin
    quiet[s] := true;
  end;
end;

-- sender restart handshake

ruleset l: link_t do
  rule "send restart"
    mode[l] = SEND_RESTART & link_room(l)
  ==>
  begin
    push(l, RESTART, 0, 0, 0);
    if RESTART_REPEAT then
      mode[l] := SEND_READ;
    else
      mode[l] := RUNNING;
    end;
  end;

  rule "send restart while reading"
    !RESTART_AFTER_READ_ONLY & mode[l] = WAIT_READ & link_room(l)
  ==>
  begin
    push(l, RESTART, 0, 0, 0);
  end;

  -- a tag is not used again while a response with it can reach the sender
  rule "read link status"
    mode[l] = SEND_READ & link_room(l)
    & (!TAG_REUSE_AFTER_RESPONSE | !response_pending(l, (read_tag[l] + 1) % TAGS))
  ==>
  begin
    read_tag[l] := (read_tag[l] + 1) % TAGS;
    push(l, STATUS_READ, 0, 0, read_tag[l]);
    mode[l] := WAIT_READ;
  end;

  -- The block answers a read within B cycles of its last lane word or never,
  -- so once the time-out expires the read and the restart ahead of it have
  -- left the link. The response may still be on its way back.
  rule "give up link status read"
    GIVE_UP_READS & mode[l] = WAIT_READ & !read_on_link(l)
  ==>
  begin
    retire_responses(l);
    mode[l] := SEND_RESTART;
  end;

  rule "receive link status"
    next_response(l) < RETURN_DEPTH
  ==>
  var position: return_depth_t;
      message: return_t;
  begin
    position := next_response(l);
    message := returns.entry[position];
    remove_return(position);
    if IGNORE_STALE_RESPONSES & message.epoch != sender_epoch then
      -- a response to a read sent before the sender saw the core reset
    elsif mode[l] = WAIT_READ & message.tag = read_tag[l] then
      assert message.current "late response taken for the current read";
      if message.restarted then
        mode[l] := RUNNING;
      else
        mode[l] := SEND_RESTART;
      end;
    else
      -- late, to a read given up
      assert mode[l] != RUNNING "unexpected link status response";
    end;
  end;
end;

-- sender releases

rule "receive release"
  returns.count > 0 & returns.entry[0].kind = RELEASE
==>
var message: return_t;
begin
  message := returns.entry[0];
  remove_return(0);

  if message.count = 0 then
    -- the first count-0 message makes the sender forget everything
    if zero_expected = 0 then
      assert message.source = 0 "count-0 release out of order";
      sender_epoch := block_epoch;
      for s: source_t do
        base[s] := 0;
        next[s] := 0;
        quiet[s] := false;
      end;
      -- reads still outstanding count as given up
      for l: link_t do
        retire_responses(l);
        mode[l] := SEND_RESTART;
      end;
      zero_expected := SOURCES - 1;
    else
      assert message.source = SOURCES - zero_expected "count-0 release out of order";
      zero_expected := zero_expected - 1;
    end;
  else
    assert zero_expected = 0 "release between count-0 messages";
    assert message.count <= outstanding(message.source) "release of a store never sent";
    base[message.source] := (base[message.source] + message.count) % SEQS;
  end;
end;

-- links

ruleset l: link_t do
  -- a CRC error or a lane reset
  rule "lose packet"
    link[l].count > 0 & losses[l] < LOSSES_PER_LINK
  ==>
  begin
    losses[l] := losses[l] + 1;
    pop(l);
  end;

  rule "deliver packet"
    link[l].count > 0 & (link[l].entry[0].kind != STATUS_READ | return_room(1))
  ==>
  var packet: packet_t;
      index: slot_t;
  begin
    packet := link[l].entry[0];
    pop(l);

    switch packet.kind
    case RESTART:
      restart_seen[l] := true;

    case STATUS_READ:
      send_response(l, restart_seen[l], packet.epoch, packet.tag,
                    mode[l] = WAIT_READ & packet.epoch = sender_epoch & !read_on_link(l));

    case STORE:
      index := packet.seq % WINDOW;
      if !restart_seen[l] then
        assert packet.epoch != block_epoch "current store dropped before restart";
      elsif distance(packet.seq, head[packet.source]) < WINDOW & !slot[packet.source][index].valid then
        slot[packet.source][index].valid := true;
        slot[packet.source][index].seq := packet.seq;
        slot[packet.source][index].epoch := packet.epoch;
      end;
    end;
  end;
end;

-- block

ruleset s: source_t do
  rule "commit head"
    slot[s][head[s] % WINDOW].valid & return_room(1) & !lag_exceeded(s)
  ==>
  var index: slot_t;
  begin
    index := head[s] % WINDOW;
    assert slot[s][index].epoch = block_epoch "stale store committed";
    assert slot[s][index].seq = head[s] "store committed with the wrong sequence number";
    clear_slot(s, index);
    head[s] := (head[s] + 1) % SEQS;
    send_release(s, 1);
  end;

  -- the 1,024-cycle timer outlasts any packet on a link
  rule "gap timer expires"
    !gap[s] & !slot[s][head[s] % WINDOW].valid & any_valid(s) & !store_in_flight(s, head[s])
  ==>
  begin
    gap[s] := true;
  end;
end;

rule "core reset"
  block_epoch < MAX_RESETS & return_room(SOURCES)
==>
begin
  block_epoch := block_epoch + 1;
  for s: source_t do
    for i: slot_t do
      clear_slot(s, i);
    end;
    head[s] := 0;
    gap[s] := false;
  end;
  for l: link_t do
    restart_seen[l] := false;
  end;
  for s: source_t do
    send_release(s, 0);
  end;
end;

rule "finished"
  forall s: source_t do quiet[s] & outstanding(s) = 0 end
  & forall l: link_t do link[l].count = 0 end
  & returns.count = 0
==>
begin
end;

-- the sender has just seen the count-0 messages of the power-on reset
startstate
begin
  for s: source_t do
    for i: slot_t do
      clear_slot(s, i);
    end;
    head[s] := 0;
    gap[s] := false;
    base[s] := 0;
    next[s] := 0;
    quiet[s] := false;
  end;
  for l: link_t do
    restart_seen[l] := false;
    link[l].count := 0;
    undefine link[l].entry;
    mode[l] := SEND_RESTART;
    read_tag[l] := 0;
    losses[l] := 0;
  end;
  returns.count := 0;
  undefine returns.entry;
  block_epoch := 0;
  sender_epoch := 0;
  zero_expected := 0;
end;

-- properties

invariant "sender window never exceeded"
  forall s: source_t do outstanding(s) <= WINDOW end;

invariant "slot holds its own store"
  forall s: source_t do forall i: slot_t do
    slot[s][i].valid -> (slot[s][i].seq % WINDOW = i & distance(slot[s][i].seq, head[s]) < WINDOW)
  end end;

invariant "head never passes the sender"
  sender_epoch != block_epoch | zero_expected != 0
  | forall s: source_t do distance(head[s], base[s]) <= outstanding(s) end;

liveness "every store can be released"
  forall s: source_t do outstanding(s) = 0 end;

liveness "every link can reach running"
  forall l: link_t do mode[l] = RUNNING end;
