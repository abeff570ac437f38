-- ============================================================================
-- messages.m : engine, slice and timer walker message model
-- ============================================================================

-- One group with two receivers. The design has 64 window slots, a 24-bit PSN
-- and a 29-bit retransmit mask. The model keeps the same rules at 2 slots, a
-- 3-bit PSN and a 1-bit mask, so that slots and PSNs both wrap. make model
-- also runs it at 4 slots, cut at a fixed depth.

const
  RECEIVERS    : 2;
  SLOTS        : 2;
  PSNS         : 8;
  MASK_BITS    : 1;
  NETWORK_SIZE : 1;
  ISSUE_DEPTH  : 2;
  QUEUE_SIZE   : 1;
  WRITE_DEPTH  : 1;
  RETRY_MAX    : 1;

type
  receiver_t : 0..RECEIVERS-1;
  psn_t      : 0..PSNS-1;
  slot_t     : 0..SLOTS-1;
  offset_t   : 0..SLOTS;
  ahead_t    : 1..SLOTS-1;
  window_t   : 1..SLOTS;
  grant_t    : 0..SLOTS-1;
  retry_t    : 0..RETRY_MAX;
  mask_t     : 0..MASK_BITS-1;
  loss_t     : array [slot_t] of boolean;
  delivery_t : 0..3;

  message_kind_t : enum { MSG_ACK, MSG_NACK };

  message_t : record
    kind     : message_kind_t;
    receiver : receiver_t;
    psn      : psn_t;
    loss     : loss_t;
  end;

  issue_kind_t : enum { TRANSMIT, ACK, NACK, CNP, EXPIRY };

  issue_t : record
    kind     : issue_kind_t;
    receiver : receiver_t;
    psn      : psn_t;
    loss     : loss_t;
    retry    : retry_t;
  end;

  timer_op_t : enum { DISARM, ARM, BACK_OFF };

  timer_write_t : record
    op    : timer_op_t;
    psn   : psn_t;
    retry : retry_t;
  end;

  timer_entry_t : record
    armed : boolean;
    psn   : psn_t;
    retry : retry_t;
  end;

  request_t : record
    first : psn_t;
    mask  : array [mask_t] of boolean;
  end;

  nomination_t : record
    psn   : psn_t;
    retry : retry_t;
  end;

var
  -- receivers
  expected : array [receiver_t] of psn_t;
  ahead    : array [receiver_t] of array [ahead_t] of boolean;

  -- acknowledgments on their way to the engine, in any order
  network       : array [0..NETWORK_SIZE-1] of message_t;
  network_count : 0..NETWORK_SIZE;

  -- sequence entry and bitmap rows of the group
  next_psn : psn_t;
  window   : window_t;
  grants   : grant_t;
  bitmap   : array [receiver_t] of array [slot_t] of boolean;

  -- issues accepted and not yet decided
  issues      : array [0..ISSUE_DEPTH-1] of issue_t;
  issue_count : 0..ISSUE_DEPTH;

  -- credit order seen by the scheduler
  credit_base : psn_t;

  -- retransmit queue of the slice
  queue       : array [0..QUEUE_SIZE-1] of request_t;
  queue_count : 0..QUEUE_SIZE;

  -- timer entry, timer writes in flight, walker
  timer       : timer_entry_t;
  writes      : array [0..WRITE_DEPTH-1] of timer_write_t;
  write_count : 0..WRITE_DEPTH;
  nominated   : boolean;
  nomination  : nomination_t;
  pending     : boolean;

-- ============================================================================
-- PSN arithmetic
-- ============================================================================

function age(psn : psn_t) : psn_t;
begin
  return (next_psn + PSNS - psn) % PSNS;
end;

function slot(psn : psn_t) : slot_t;
begin
  return psn % SLOTS;
end;

function older(psn : psn_t; count : psn_t) : psn_t;
begin
  return (psn + PSNS - count) % PSNS;
end;

function in_window(psn : psn_t) : boolean;
begin
  return age(psn) >= 1 & age(psn) <= SLOTS;
end;

-- first zero over all receivers, counted from slot(next)
function first_zero() : offset_t;
begin
  for k := 0 to SLOTS-1 do
    if exists r : receiver_t do !bitmap[r][(next_psn + k) % SLOTS] endexists then
      return k;
    endif;
  endfor;
  return SLOTS;
end;

function base() : psn_t;
begin
  return (next_psn + PSNS - SLOTS + first_zero()) % PSNS;
end;

function outstanding() : offset_t;
begin
  return SLOTS - first_zero();
end;

-- ============================================================================
-- Receivers
-- ============================================================================

function has(r : receiver_t; psn : psn_t) : boolean;
var
  distance : psn_t;
begin
  if age(psn) > age(expected[r]) then
    return true;
  endif;
  distance := age(expected[r]) - age(psn);
  if distance = 0 then
    return false;
  endif;
  assert distance < SLOTS "receiver asked about a PSN beyond its window";
  return ahead[r][distance];
end;

function highest_seen(r : receiver_t) : psn_t;
var
  highest : psn_t;
begin
  highest := older(expected[r], 1);
  for i : ahead_t do
    if ahead[r][i] then
      highest := (expected[r] + i) % PSNS;
    endif;
  endfor;
  return highest;
end;

function has_gap(r : receiver_t) : boolean;
begin
  return exists i : ahead_t do ahead[r][i] endexists;
end;

procedure shift_ahead(r : receiver_t);
begin
  for i : ahead_t do
    if i < SLOTS-1 then
      ahead[r][i] := ahead[r][i+1];
    endif;
  endfor;
  ahead[r][SLOTS-1] := false;
end;

procedure deliver(r : receiver_t; psn : psn_t);
var
  distance : psn_t;
  more     : boolean;
begin
  assert age(psn) >= 1 "packet delivered that was never sent";
  if has(r, psn) then
    return;
  endif;
  distance := age(expected[r]) - age(psn);
  if distance = 0 then
    more := true;
    while more do
      more := ahead[r][1];
      shift_ahead(r);
      expected[r] := (expected[r] + 1) % PSNS;
    endwhile;
  else
    ahead[r][distance] := true;
  endif;
end;

function delivered(pattern : delivery_t; r : receiver_t) : boolean;
begin
  return (pattern / (r + 1)) % 2 = 1;
end;

-- ============================================================================
-- Admission
-- ============================================================================

function requesters() : 0..ISSUE_DEPTH;
var
  count : 0..ISSUE_DEPTH;
begin
  count := 0;
  for i := 0 to ISSUE_DEPTH-1 do
    if i < issue_count then
      if issues[i].kind = NACK | issues[i].kind = EXPIRY then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- evt_ready counts the issue being accepted, because it may be a NACK
function ready() : boolean;
begin
  return issue_count < ISSUE_DEPTH
       & queue_count + requesters() + 1 <= QUEUE_SIZE;
end;

function transmits() : 0..ISSUE_DEPTH;
var
  count : 0..ISSUE_DEPTH;
begin
  count := 0;
  for i := 0 to ISSUE_DEPTH-1 do
    if i < issue_count then
      if issues[i].kind = TRANSMIT then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- The design's 2^24 PSNs never alias. The model holds back transmits that
-- would let a PSN still in flight come within reach of a new one.
function fresh(psn : psn_t) : boolean;
begin
  return age(psn) + transmits() + 2 <= PSNS;
end;

function nothing_stale() : boolean;
begin
  return (forall i : 0..NETWORK_SIZE-1 do
            i < network_count -> fresh(network[i].psn) endforall)
       & (forall i : 0..ISSUE_DEPTH-1 do
            i < issue_count ->
              (issues[i].kind = TRANSMIT | issues[i].kind = CNP
               | fresh(issues[i].psn)) endforall)
       & (forall i : 0..QUEUE_SIZE-1 do
            i < queue_count -> fresh(queue[i].first) endforall)
       & (forall i : 0..WRITE_DEPTH-1 do
            i < write_count -> (writes[i].op = DISARM | fresh(writes[i].psn))
          endforall)
       & (nominated -> fresh(nomination.psn))
       & (timer.armed -> fresh(timer.psn));
end;

procedure push_issue(item : issue_t);
begin
  assert issue_count < ISSUE_DEPTH "issue with no pipeline room";
  issues[issue_count] := item;
  issue_count := issue_count + 1;
end;

procedure remove_message(index : 0..NETWORK_SIZE-1);
begin
  for i : 0..NETWORK_SIZE-1 do
    if i >= index & i + 1 < network_count then
      network[i] := network[i+1];
    endif;
  endfor;
  network_count := network_count - 1;
  undefine network[network_count];
end;

-- ============================================================================
-- Slice results
-- ============================================================================

procedure push_write(op : timer_op_t; psn : psn_t; retry : retry_t);
begin
  assert write_count < WRITE_DEPTH "timer write with no room";
  writes[write_count].op := op;
  if op = DISARM then
    undefine writes[write_count].psn;
    undefine writes[write_count].retry;
  else
    writes[write_count].psn := psn;
    writes[write_count].retry := retry;
  endif;
  write_count := write_count + 1;
end;

procedure push_request(request : request_t);
var
  psn : psn_t;
begin
  if queue_count >= QUEUE_SIZE then
    error "retransmit request finds no queue entry";
  endif;
  assert age(request.first) >= 1 & age(request.first) <= outstanding()
    "retransmit request for a PSN that is not outstanding";
  for j : mask_t do
    if request.mask[j] then
      psn := (request.first + 1 + j) % PSNS;
      assert age(psn) >= 1 & age(psn) <= outstanding()
        "retransmit mask names a PSN that is not outstanding";
    endif;
  endfor;
  queue[queue_count] := request;
  queue_count := queue_count + 1;
end;

procedure send_credit();
var
  new_base : psn_t;
begin
  new_base := base();
  assert age(new_base) <= age(credit_base) "credit base moved back";
  credit_base := new_base;
end;

-- event timer write, from the base before and after
procedure event_timer(before : psn_t; found_empty : boolean; granted : boolean);
var
  after : psn_t;
begin
  after := base();
  if after = next_psn then
    push_write(DISARM, 0, 0);
  elsif after != before | (granted & found_empty) then
    push_write(ARM, after, 0);
  endif;
end;

procedure decide_transmit(pattern : delivery_t);
var
  before      : psn_t;
  found_empty : boolean;
  sent        : psn_t;
begin
  before := base();
  found_empty := before = next_psn;

  -- window test on the merged word
  if first_zero() < SLOTS + 1 - window then
    send_credit();
    event_timer(before, found_empty, false);
    return;
  endif;

  sent := next_psn;
  for r : receiver_t do
    bitmap[r][slot(sent)] := false;
  endfor;
  next_psn := (next_psn + 1) % PSNS;
  if window < SLOTS then
    if grants + 1 = window then
      window := window + 1;
      grants := 0;
    else
      grants := grants + 1;
    endif;
  endif;

  -- packet on the wire
  for r : receiver_t do
    if delivered(pattern, r) then
      deliver(r, sent);
    endif;
  endfor;

  send_credit();
  event_timer(before, found_empty, true);
end;

procedure decide_ack(item : issue_t);
var
  before : psn_t;
begin
  before := base();
  if in_window(item.psn) then
    for a := 1 to SLOTS do
      if a >= age(item.psn) then
        bitmap[item.receiver][slot(older(next_psn, a))] := true;
      endif;
    endfor;
  endif;
  send_credit();
  event_timer(before, false, false);
end;

procedure decide_nack(item : issue_t);
var
  before  : psn_t;
  psn     : psn_t;
  first   : offset_t;
  found   : boolean;
  request : request_t;
  index   : psn_t;
begin
  before := base();
  found := false;
  first := 0;
  if in_window(item.psn) then
    for i : slot_t do
      psn := older(item.psn, i);
      if in_window(psn) & !item.loss[i] then
        bitmap[item.receiver][slot(psn)] := true;
      endif;
    endfor;

    -- lowest lost PSN from the base to the next PSN
    for i : slot_t do
      psn := older(item.psn, i);
      if in_window(psn) & item.loss[i] & age(psn) <= outstanding() then
        found := true;
        first := age(psn);
      endif;
    endfor;
  endif;

  if found then
    request.first := older(next_psn, first);
    for j : mask_t do
      request.mask[j] := false;
      if first >= j + 2 then
        psn := (request.first + 1 + j) % PSNS;
        if age(psn) >= age(item.psn) then
          index := age(psn) - age(item.psn);
          if index < SLOTS then
            request.mask[j] := item.loss[index];
          endif;
        endif;
      endif;
    endfor;
    push_request(request);
  endif;

  send_credit();
  event_timer(before, false, false);
end;

procedure decide_cnp();
var
  before : psn_t;
begin
  before := base();
  if window > 1 then
    window := window / 2;
  endif;
  grants := 0;
  send_credit();
  event_timer(before, false, false);
end;

procedure decide_expiry(item : issue_t);
var
  current : psn_t;
  request : request_t;
  psn     : psn_t;
  retry   : retry_t;
begin
  if !pending then
    error "expiry decided for a group with no pending entry";
  endif;
  pending := false;

  current := base();
  if current = next_psn then
    push_write(DISARM, 0, 0);
  elsif item.psn = current then
    request.first := current;
    for j : mask_t do
      psn := (current + 1 + j) % PSNS;
      request.mask[j] := age(psn) >= 1 & age(psn) < age(current)
        & exists r : receiver_t do !bitmap[r][slot(psn)] endexists;
    endfor;
    push_request(request);
    if item.retry < RETRY_MAX then
      retry := item.retry + 1;
    else
      retry := RETRY_MAX;
    endif;
    push_write(BACK_OFF, item.psn, retry);
  endif;
  send_credit();
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset r : receiver_t do

  rule "receiver sends ACK"
    network_count < NETWORK_SIZE
    & !exists i : 0..NETWORK_SIZE-1 do
         i < network_count & network[i].kind = MSG_ACK
         & network[i].receiver = r & network[i].psn = older(expected[r], 1)
       endexists
  ==>
  begin
    network[network_count].kind := MSG_ACK;
    network[network_count].receiver := r;
    network[network_count].psn := older(expected[r], 1);
    undefine network[network_count].loss;
    network_count := network_count + 1;
  end;

  rule "receiver sends NACK"
    network_count < NETWORK_SIZE & has_gap(r)
  ==>
  var
    highest : psn_t;
  begin
    highest := highest_seen(r);
    network[network_count].kind := MSG_NACK;
    network[network_count].receiver := r;
    network[network_count].psn := highest;
    for i : slot_t do
      network[network_count].loss[i] := !has(r, older(highest, i));
    endfor;
    network_count := network_count + 1;
  end;

endruleset;

ruleset index : 0..NETWORK_SIZE-1 do

  rule "engine forwards ACK or NACK"
    index < network_count & ready()
  ==>
  var
    item : issue_t;
  begin
    undefine item;
    item.receiver := network[index].receiver;
    item.psn := network[index].psn;
    if network[index].kind = MSG_ACK then
      item.kind := ACK;
    else
      item.kind := NACK;
      item.loss := network[index].loss;
    endif;
    push_issue(item);
    remove_message(index);
  end;

  rule "network loses ACK or NACK"
    index < network_count
  ==>
  begin
    remove_message(index);
  end;

endruleset;

rule "engine sends transmit"
  ready() & nothing_stale()
==>
var
  item : issue_t;
begin
  undefine item;
  item.kind := TRANSMIT;
  push_issue(item);
end;

rule "engine sends CNP"
  ready()
==>
var
  item : issue_t;
begin
  undefine item;
  item.kind := CNP;
  push_issue(item);
end;

rule "walker nominates expired entry"
  timer.armed & !pending & !nominated
==>
begin
  nominated := true;
  pending := true;
  nomination.psn := timer.psn;
  nomination.retry := timer.retry;
end;

rule "expiry issued as pseudo-event"
  nominated & ready()
==>
var
  item : issue_t;
begin
  undefine item;
  item.kind := EXPIRY;
  item.psn := nomination.psn;
  item.retry := nomination.retry;
  push_issue(item);
  nominated := false;
  undefine nomination;
end;

ruleset pattern : delivery_t do

  rule "slice decides issue"
    issue_count > 0 & write_count < WRITE_DEPTH
  ==>
  var
    item : issue_t;
  begin
    item := issues[0];
    for i : 0..ISSUE_DEPTH-1 do
      if i + 1 < issue_count then
        issues[i] := issues[i+1];
      endif;
    endfor;
    issue_count := issue_count - 1;
    undefine issues[issue_count];

    switch item.kind
    case TRANSMIT:
      decide_transmit(pattern);
    case ACK:
      decide_ack(item);
    case NACK:
      decide_nack(item);
    case CNP:
      decide_cnp();
    case EXPIRY:
      decide_expiry(item);
    endswitch;
  end;

  rule "builder resends request"
    queue_count > 0
  ==>
  var
    psn : psn_t;
  begin
    for r : receiver_t do
      if delivered(pattern, r) then
        if age(queue[0].first) >= 1 then
          deliver(r, queue[0].first);
        endif;
        for j : mask_t do
          if queue[0].mask[j] then
            psn := (queue[0].first + 1 + j) % PSNS;
            if age(psn) >= 1 then
              deliver(r, psn);
            endif;
          endif;
        endfor;
      endif;
    endfor;
    for i : 0..QUEUE_SIZE-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      endif;
    endfor;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

endruleset;

rule "timer write lands"
  write_count > 0
==>
begin
  switch writes[0].op
  case DISARM:
    timer.armed := false;
    undefine timer.psn;
    undefine timer.retry;
  case ARM, BACK_OFF:
    timer.armed := true;
    timer.psn := writes[0].psn;
    timer.retry := writes[0].retry;
  endswitch;
  for i : 0..WRITE_DEPTH-1 do
    if i + 1 < write_count then
      writes[i] := writes[i+1];
    endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "configured group, nothing sent"
begin
  for r : receiver_t do
    expected[r] := 0;
    for i : ahead_t do
      ahead[r][i] := false;
    endfor;
    for s : slot_t do
      bitmap[r][s] := true;
    endfor;
  endfor;
  undefine network;
  network_count := 0;
  next_psn := 0;
  window := SLOTS;
  grants := 0;
  undefine issues;
  issue_count := 0;
  credit_base := 0;
  undefine queue;
  queue_count := 0;
  timer.armed := false;
  undefine timer.psn;
  undefine timer.retry;
  undefine writes;
  write_count := 0;
  nominated := false;
  undefine nomination;
  pending := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no packet leaves tracking unacknowledged"
  forall r : receiver_t do
    age(expected[r]) <= outstanding()
  endforall;

invariant "bitmap acknowledges only received packets"
  forall r : receiver_t do
    forall a : 1..SLOTS do
      (a <= outstanding() & bitmap[r][slot(older(next_psn, a))])
        -> has(r, older(next_psn, a))
    endforall
  endforall;

invariant "settled timer guards the base"
  write_count = 0
    -> (timer.armed = (outstanding() > 0))
     & (timer.armed -> timer.psn = base());
