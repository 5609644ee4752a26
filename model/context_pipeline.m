-- Context pipeline model

const
  PORT_IDS: 3;
  CONTEXTS: 2;
  PAGES: 3;
  OPEN_PAGE_CAP: 2;
  OUT_QUEUE_DEPTH: 2;
  FRAGMENT_WORDS: 2;

  -- A word position that no delivered frame reaches (pages hold one word)
  LONG_FRAME: 2;

  -- Slots from the limit to the check of a context
  AGE_BOUND: CONTEXTS + 2;

type
  PortId: scalarset(PORT_IDS);
  -- The age scan visits contexts in order, so they are not a scalarset
  Context: 0..CONTEXTS-1;
  Page: scalarset(PAGES);
  PageCount: 0..PAGES;
  Position: 0..LONG_FRAME;
  QueueIndex: 0..OUT_QUEUE_DEPTH-1;
  QueueCount: 0..OUT_QUEUE_DEPTH;
  Overdue: 0..AGE_BOUND+1;

  Phase: enum { MATCH, READ, UPDATE };

  Word: record
    port_id: PortId;
    position: Position;
  end;

  Frame: record
    port_id: PortId;
    pages: PageCount;
    head: Page;
    tail: Page;
  end;

  ContextEntry: record
    open: boolean;
    expired: boolean;
    frame: Frame;
  end;

  OpKind: enum { HEADER, DATA, TRUNC, EMPTY };
  Refusal: enum { ACCEPT, QUEUE_FULL, CAP_FULL, NO_PAGE };

  -- One word slot in flight: the stage registers between match, read and update
  Op: record
    kind: OpKind;
    port_id: PortId;
    last_fragment: boolean;
    word: Word;
    last_word: boolean;
    hit: boolean;
    context: Context;
    discard: boolean;
    free_context: boolean;
    entry: ContextEntry;
    refusal: Refusal;
    aged_before: 0..2;
  end;

  -- One age check in flight, beside the word slots
  AgeStage: enum { AGE_IDLE, AGE_MATCH, AGE_READ, AGE_UPDATE };

  AgeCheck: record
    stage: AgeStage;
    context: Context;
    touched: boolean;
    expired: boolean;
    frame: Frame;
  end;

  FragmentState: enum { IDLE, APPEND, WHOLE, DISCARD };

  -- selected says that the register points at an entry (context)
  Fragment: record
    state: FragmentState;
    port_id: PortId;
    last_fragment: boolean;
    selected: boolean;
    context: Context;
  end;

  -- ahead counts the complete frames queued before this one and not yet sent
  Entry: record
    dropped: boolean;
    frame: Frame;
    ahead: QueueCount;
  end;

  Walk: record
    active: boolean;
    entry: Entry;
    position: Position;
  end;

  Source: record
    in_fragment: boolean;
    port_id: PortId;
    last_fragment: boolean;
    words_left: 0..FRAGMENT_WORDS;
  end;

var
  -- delineator side
  source: Source;
  position: array[PortId] of Position;
  closed: boolean;

  -- context pipeline
  phase: Phase;
  op: Op;
  context: array[Context] of ContextEntry;
  fragment: Fragment;
  whole: Frame;
  discard: array[PortId] of boolean;
  open_pages: 0..OPEN_PAGE_CAP;
  frames_held: QueueCount;

  -- age scan
  aging: boolean;
  age_wait: 0..2;
  age_select: Context;
  age: AgeCheck;
  overdue: array[Context] of Overdue;
  aged_cycles: 0..2;
  aged_port_id: PortId;

  -- fragment buffer
  free: array[Page] of boolean;
  link: array[Page] of Page;
  store: array[Page] of Word;

  -- frame output
  queue: array[QueueIndex] of Entry;
  queued: QueueCount;
  walk: Walk;

-- Functions

function hit_context(id: PortId): Context;
begin
  for c: Context do
    if context[c].open then
      if context[c].frame.port_id = id then
        return c;
      endif;
    endif;
  endfor;
  error "no context for Port-ID";
end;

function frames_waiting(): QueueCount;
var
  n: QueueCount;
begin
  n := 0;
  for i: QueueIndex do
    if i < queued then
      if !queue[i].dropped then
        n := n + 1;
      endif;
    endif;
  endfor;
  if walk.active then
    if !walk.entry.dropped then
      n := n + 1;
    endif;
  endif;
  return n;
end;

procedure enqueue(e: Entry);
begin
  if queued = OUT_QUEUE_DEPTH then
    error "output queue overflow";
  endif;
  queue[queued] := e;
  queued := queued + 1;
end;

procedure drop_frame(f: Frame);
var
  e: Entry;
begin
  if f.pages > 0 then
    undefine e;
    e.dropped := true;
    e.frame := f;
    enqueue(e);
  endif;
end;

procedure complete_frame(f: Frame);
var
  e: Entry;
begin
  assert position[f.port_id] = 0 "frame completes before its last fragment ends";
  undefine e;
  e.dropped := false;
  e.frame := f;
  e.ahead := frames_waiting();
  enqueue(e);
end;

-- Mark an entry written while an age check of it is between issue and commit
procedure touch(c: Context);
begin
  if age.stage = AGE_MATCH | age.stage = AGE_READ then
    if age.context = c then
      age.touched := true;
    endif;
  endif;
end;

procedure close_context(c: Context; pages: PageCount);
begin
  open_pages := open_pages - pages;
  undefine context[c];
  context[c].open := false;
  overdue[c] := 0;
  touch(c);
end;

procedure end_fragment();
begin
  undefine fragment;
  fragment.state := IDLE;
end;

procedure add_page(var f: Frame; p: Page; is_open: boolean);
begin
  assert free[p] "allocated page is not free";
  free[p] := false;
  if f.pages = 0 then
    f.head := p;
    frames_held := frames_held + 1;
  else
    link[f.tail] := p;
  endif;
  f.tail := p;
  f.pages := f.pages + 1;
  if is_open then
    open_pages := open_pages + 1;
  endif;
end;

-- The fragment register keeps the entry that it selects after a drop
procedure drop_current();
begin
  if fragment.state = APPEND then
    drop_frame(op.entry.frame);
    close_context(op.context, op.entry.frame.pages);
    if !fragment.last_fragment then
      discard[fragment.port_id] := true;
    endif;
  elsif fragment.state = WHOLE then
    drop_frame(whole);
    undefine whole;
  endif;
  fragment.state := DISCARD;
end;

-- End the fragment in progress at a truncation or a header
procedure cut_fragment();
begin
  if fragment.state = APPEND then
    op.entry := context[fragment.context];
    op.context := fragment.context;
  endif;
  if fragment.state = APPEND | fragment.state = WHOLE then
    cover "DROP_TRUNC" true;
    drop_current();
  endif;
  end_fragment();
end;

-- Match stage

procedure match_stage();
begin
  switch op.kind
  case HEADER:
    -- a header inside a fragment ends it in its match cycle
    if fragment.state != IDLE then
      cover "header cuts a fragment" true;
      cut_fragment();
      undefine op.entry;
      undefine op.context;
    endif;

    op.hit := exists c: Context do
      context[c].open & context[c].frame.port_id = op.port_id
    endexists;
    if op.hit then
      op.context := hit_context(op.port_id);
    endif;
    if aged_cycles > 0 & aged_port_id = op.port_id then
      op.aged_before := aged_cycles;
    else
      op.aged_before := 0;
    endif;
  case DATA, TRUNC:
    if fragment.state = APPEND then
      op.context := fragment.context;
    endif;
  case EMPTY:
  endswitch;
end;

-- Read stage

procedure read_stage();
var
  f: Frame;
begin
  switch op.kind
  case HEADER:
    op.discard := discard[op.port_id];
    if op.hit then
      op.entry := context[op.context];
    else
      op.free_context := exists c: Context do !context[c].open endexists;
      if op.free_context then
        for c: Context do
          if !context[CONTEXTS - 1 - c].open then
            op.context := CONTEXTS - 1 - c;
          endif;
        endfor;
      endif;
    endif;
  case DATA:
    if fragment.state = APPEND | fragment.state = WHOLE then
      if fragment.state = APPEND then
        op.entry := context[op.context];
        f := op.entry.frame;
      else
        f := whole;
      endif;

      -- check the limits in a fixed order, so that each drop has one counter
      if f.pages = 0 & frames_held = OUT_QUEUE_DEPTH then
        op.refusal := QUEUE_FULL;
      elsif fragment.state = APPEND & open_pages = OPEN_PAGE_CAP then
        op.refusal := CAP_FULL;
      elsif !exists p: Page do free[p] endexists then
        op.refusal := NO_PAGE;
      else
        op.refusal := ACCEPT;
      endif;
    endif;
  case TRUNC, EMPTY:
  endswitch;
end;

-- Update stage

procedure update_header();
var
  id: PortId;
  lf: boolean;
begin
  if fragment.state != IDLE then
    error "header inside a fragment";
  endif;
  id := op.port_id;
  lf := op.last_fragment;
  undefine fragment;
  fragment.port_id := id;
  fragment.last_fragment := lf;
  fragment.selected := op.hit | op.free_context;
  if fragment.selected then
    fragment.context := op.context;
  endif;

  if op.discard then
    cover "header that hit an aged-out entry is discarded" op.hit;
    cover "header discarded one cycle after its age-out" op.aged_before = 1;
    cover "header discarded two cycles after its age-out" op.aged_before = 2;
    fragment.state := DISCARD;
    if lf then
      discard[id] := false;
    endif;
  elsif op.hit then
    cover "continuation of an expired context" op.entry.expired;
    fragment.state := APPEND;
  elsif lf then
    fragment.state := WHOLE;
    undefine whole;
    whole.port_id := id;
    whole.pages := 0;
  elsif op.free_context then
    fragment.state := APPEND;
    undefine context[op.context];
    context[op.context].open := true;
    context[op.context].expired := false;
    context[op.context].frame.port_id := id;
    context[op.context].frame.pages := 0;
    overdue[op.context] := 0;
    touch(op.context);
  else
    cover "DROP_CONTEXT" true;
    fragment.state := DISCARD;
    discard[id] := true;
  endif;
end;

procedure update_data(p: Page);
begin
  if fragment.state = IDLE then
    error "data word outside a fragment";
  endif;
  if op.word.port_id != fragment.port_id then
    error "data word of another Port-ID";
  endif;

  if fragment.state = APPEND | fragment.state = WHOLE then
    if op.refusal != ACCEPT then
      cover "DROP_QUEUE" op.refusal = QUEUE_FULL;
      cover "DROP_CAP" op.refusal = CAP_FULL;
      cover "DROP_PAGE" op.refusal = NO_PAGE;
      drop_current();
    elsif fragment.state = APPEND then
      -- write back the entry read in the read stage
      add_page(op.entry.frame, p, true);
      store[p] := op.word;
      context[op.context] := op.entry;
      context[op.context].open := true;

      -- the entry takes its progress at the end of the fragment only
      if op.last_word & !fragment.last_fragment then
        touch(op.context);
      endif;
    else
      add_page(whole, p, false);
      store[p] := op.word;
    endif;
  endif;

  if op.last_word then
    if fragment.state = APPEND & fragment.last_fragment then
      complete_frame(context[op.context].frame);
      close_context(op.context, context[op.context].frame.pages);
    elsif fragment.state = WHOLE then
      complete_frame(whole);
      undefine whole;
    endif;
    end_fragment();
  endif;
end;

procedure update_trunc();
begin
  if fragment.state = IDLE then
    error "truncation outside a fragment";
  endif;
  cut_fragment();
end;

procedure update_stage(p: Page);
begin
  switch op.kind
  case HEADER:
    update_header();
  case DATA:
    update_data(p);
  case TRUNC:
    update_trunc();
  case EMPTY:
  endswitch;
  undefine op;
end;

-- Age check

procedure age_out(c: Context);
var
  f: Frame;
begin
  f := age.frame;
  assert context[c].frame.pages = f.pages "aged entry changed after its read";
  drop_frame(f);
  close_context(c, f.pages);
  discard[f.port_id] := true;
  aged_cycles := 1;
  aged_port_id := f.port_id;
end;

-- Frame output, one page per cycle

procedure walk_step(ready: boolean; var released: boolean; var done: boolean;
                    var page: Page);
begin
  released := false;
  done := false;
  if !walk.active then
    if queued > 0 then
      walk.active := true;
      walk.entry := queue[0];
      walk.position := 0;
      if !walk.entry.dropped then
        assert walk.entry.ahead = 0 "frame leaves ahead of an earlier frame";
      endif;
      for i: QueueIndex do
        if i < queued - 1 then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queued := queued - 1;
      undefine queue[queued];
    endif;
  elsif ready | walk.entry.dropped then
    alias f: walk.entry.frame do
      page := f.head;
      if !walk.entry.dropped then
        assert store[page].port_id = f.port_id "word of another Port-ID";
        assert store[page].position = walk.position "word out of place";
        walk.position := walk.position + 1;
      endif;

      -- read the link before the page goes back to the pool
      if f.pages > 1 then
        f.head := link[page];
      endif;
      f.pages := f.pages - 1;
      released := true;
      done := f.pages = 0;
    endalias;
  endif;
end;

-- One core cycle

procedure clock(ready: boolean; expire: 0..CONTEXTS; p: Page);
var
  released: boolean;
  done: boolean;
  page: Page;
  slot_start: boolean;
  issue: boolean;
  commit: boolean;
  cancel: boolean;
  release: boolean;
  c: Context;
begin
  -- walk the output with the state of the last cycle
  undefine page;
  walk_step(ready, released, done, page);

  -- issue a check in a cycle with no event and no header read
  slot_start := phase = MATCH;
  issue := aging & age_wait = 0
         & !(phase = MATCH & op.kind != EMPTY)
         & !(phase = READ & op.kind = HEADER);

  -- read and decide the check with the state of the last cycle
  commit := false;
  release := false;
  undefine c;
  switch age.stage
  case AGE_READ:
    c := age.context;
    age.expired := aging & context[c].open & context[c].expired;
    if age.expired then
      age.frame := context[c].frame;
    endif;
  case AGE_UPDATE:
    c := age.context;
    commit := !(phase = MATCH & op.kind = HEADER & fragment.state != IDLE);
    cover "age check held back by a cutting header" !commit;
    cancel := age.touched
            | (fragment.state != IDLE & fragment.selected
               & fragment.context = c)
            | (phase = READ & op.kind = HEADER & op.hit & op.context = c)
            | !context[c].open;
    release := commit & age.expired & !cancel;
    if commit & age.expired then
      cover "age check cancelled by a write since its read" age.touched;
      cover "age check cancelled by the fragment in flight"
        fragment.state = APPEND & fragment.context = c;
      cover "age check cancelled by a header read of its entry"
        phase = READ & op.kind = HEADER & op.hit & op.context = c;
    endif;
  case AGE_IDLE, AGE_MATCH:
  endswitch;
  if issue then
    assert age.stage = AGE_IDLE "age check issued over another";
    cover "age check issued in a match cycle" phase = MATCH;
    cover "age check issued in a read cycle" phase = READ;
    cover "age check issued in an update cycle" phase = UPDATE;
    age.stage := AGE_MATCH;
    age.context := age_select;
    age.touched := false;
  endif;

  -- advance the slot
  switch phase
  case MATCH:
    match_stage();
    phase := READ;
  case READ:
    read_stage();
    phase := UPDATE;
  case UPDATE:
    update_stage(p);
    phase := MATCH;
  endswitch;

  -- commit the check after the slot's own writes
  if aged_cycles = 1 then
    aged_cycles := 2;
  else
    aged_cycles := 0;
    undefine aged_port_id;
  endif;
  if release then
    cover "DROP_AGED" true;
    cover "age-out of the entry that a header hits in the same cycle"
      phase = READ & op.kind = HEADER & op.hit & op.context = c;
    age_out(c);
  endif;
  if commit then
    overdue[c] := 0;
    age_select := (age_select + 1) % CONTEXTS;
  endif;

  -- step the age pipeline
  switch age.stage
  case AGE_MATCH:
    age.stage := AGE_READ;
  case AGE_READ:
    age.stage := AGE_UPDATE;
  case AGE_UPDATE:
    undefine age;
    age.stage := AGE_IDLE;
  case AGE_IDLE:
  endswitch;
  if issue then
    age_wait := 2;
  elsif age_wait > 0 then
    age_wait := age_wait - 1;
  endif;

  -- return the walked page, seen by the pipeline from the next cycle
  if released then
    assert !free[page] "released page is free";
    free[page] := true;
    undefine link[page];
    undefine store[page];
  endif;
  if done then
    frames_held := frames_held - 1;
    if !walk.entry.dropped then
      for i: QueueIndex do
        if i < queued then
          if !queue[i].dropped then
            queue[i].ahead := queue[i].ahead - 1;
          endif;
        endif;
      endfor;
    endif;
    undefine walk;
    walk.active := false;
  endif;

  -- count the slots that an expired context waits for its check
  if slot_start & aging then
    for d: Context do
      if context[d].open & context[d].expired & overdue[d] <= AGE_BOUND then
        if !(commit & d = c) then
          overdue[d] := overdue[d] + 1;
        endif;
      endif;
    endfor;
  endif;

  -- pass the age limit
  if expire < CONTEXTS then
    if context[expire].open then
      context[expire].expired := true;
    endif;
  endif;
end;

function can_expire(expire: 0..CONTEXTS): boolean;
begin
  if expire = CONTEXTS then
    return true;
  endif;
  return context[expire].open & !context[expire].expired;
end;

-- The page choice matters only when the update stage takes a page
function takes_page(): boolean;
begin
  return phase = UPDATE & op.kind = DATA
       & (fragment.state = APPEND | fragment.state = WHOLE)
       & op.refusal = ACCEPT;
end;

-- Mark the rest of the source's frame when its fragment is cut
procedure end_source_fragment();
begin
  if source.last_fragment then
    position[source.port_id] := 0;
  else
    position[source.port_id] := LONG_FRAME;
  endif;
  undefine source;
  source.in_fragment := false;
end;

-- Slots

ruleset id: PortId; lf: boolean; words: 1..FRAGMENT_WORDS;
        ready: boolean; expire: 0..CONTEXTS do
  rule "header slot"
    phase = MATCH & !closed & can_expire(expire)
  ==>
  var
    p: Page;
  begin
    -- a header inside a fragment cuts it
    if source.in_fragment then
      end_source_fragment();
    endif;
    source.in_fragment := true;
    source.port_id := id;
    source.last_fragment := lf;
    source.words_left := words;

    undefine op;
    op.kind := HEADER;
    op.port_id := id;
    op.last_fragment := lf;
    undefine p;
    clock(ready, expire, p);
  end;
end;

ruleset ready: boolean; expire: 0..CONTEXTS do
  rule "data word slot"
    phase = MATCH & source.in_fragment & can_expire(expire)
  ==>
  var
    id: PortId;
    p: Page;
  begin
    id := source.port_id;
    undefine op;
    op.kind := DATA;
    op.word.port_id := id;
    op.word.position := position[id];
    op.last_word := source.words_left = 1;

    -- advance the position
    if position[id] < LONG_FRAME then
      position[id] := position[id] + 1;
    endif;

    source.words_left := source.words_left - 1;
    if source.words_left = 0 then
      if source.last_fragment then
        position[id] := 0;
      endif;
      undefine source;
      source.in_fragment := false;
    endif;
    undefine p;
    clock(ready, expire, p);
  end;

  rule "truncation slot"
    phase = MATCH & source.in_fragment & can_expire(expire)
  ==>
  var
    p: Page;
  begin
    end_source_fragment();
    undefine op;
    op.kind := TRUNC;
    undefine p;
    clock(ready, expire, p);
  end;

  rule "empty slot"
    phase = MATCH & can_expire(expire)
  ==>
  var
    p: Page;
  begin
    undefine op;
    op.kind := EMPTY;
    undefine p;
    clock(ready, expire, p);
  end;

  rule "cycle"
    phase != MATCH & !takes_page() & can_expire(expire)
  ==>
  var
    p: Page;
  begin
    undefine p;
    clock(ready, expire, p);
  end;
end;

ruleset p: Page; ready: boolean; expire: 0..CONTEXTS do
  rule "cycle taking a page"
    takes_page() & free[p] & can_expire(expire)
  ==>
  begin
    clock(ready, expire, p);
  end;
end;

-- Writing AGE_LIMIT to 0 and back restarts the scan in any cycle of a slot.
rule "write the age limit"
  true
==>
begin
  aging := !aging;
  if !aging then
    for c: Context do
      overdue[c] := 0;
    endfor;
  endif;
end;

-- Stopping traffic lets the liveness property ask for a drain without new
-- fragments.
rule "stop traffic"
  !closed
==>
begin
  closed := true;
end;

startstate "idle"
begin
  undefine source;
  source.in_fragment := false;
  for id: PortId do
    position[id] := 0;
    discard[id] := false;
  endfor;
  closed := false;

  phase := MATCH;
  undefine op;
  for c: Context do
    undefine context[c];
    context[c].open := false;
    overdue[c] := 0;
  endfor;
  undefine fragment;
  fragment.state := IDLE;
  undefine whole;
  open_pages := 0;
  frames_held := 0;

  aging := true;
  age_wait := 0;
  age_select := 0;
  undefine age;
  age.stage := AGE_IDLE;
  aged_cycles := 0;
  undefine aged_port_id;

  for p: Page do
    free[p] := true;
    undefine link[p];
    undefine store[p];
  endfor;

  undefine queue;
  queued := 0;
  undefine walk;
  walk.active := false;
end;

-- Ownership

function in_chain(p: Page; f: Frame): boolean;
var
  q: Page;
begin
  if f.pages = 0 then
    return false;
  endif;
  q := f.head;
  for i: 1..PAGES do
    if i <= f.pages then
      if q = p then
        return true;
      endif;
      if i < f.pages then
        q := link[q];
      endif;
    endif;
  endfor;
  return false;
end;

function holders(p: Page): 0..CONTEXTS+OUT_QUEUE_DEPTH+2;
var
  n: 0..CONTEXTS+OUT_QUEUE_DEPTH+2;
begin
  n := 0;
  for c: Context do
    if context[c].open then
      if in_chain(p, context[c].frame) then
        n := n + 1;
      endif;
    endif;
  endfor;
  if fragment.state = WHOLE then
    if in_chain(p, whole) then
      n := n + 1;
    endif;
  endif;
  for i: QueueIndex do
    if i < queued then
      if in_chain(p, queue[i].frame) then
        n := n + 1;
      endif;
    endif;
  endfor;
  if walk.active then
    if in_chain(p, walk.entry.frame) then
      n := n + 1;
    endif;
  endif;
  return n;
end;

function frames_with_pages(): 0..CONTEXTS+OUT_QUEUE_DEPTH+2;
var
  n: 0..CONTEXTS+OUT_QUEUE_DEPTH+2;
begin
  n := queued;
  for c: Context do
    if context[c].open then
      if context[c].frame.pages > 0 then
        n := n + 1;
      endif;
    endif;
  endfor;
  if fragment.state = WHOLE then
    if whole.pages > 0 then
      n := n + 1;
    endif;
  endif;
  if walk.active then
    n := n + 1;
  endif;
  return n;
end;

function pages_of_open_frames(): 0..PAGES*CONTEXTS;
var
  n: 0..PAGES*CONTEXTS;
begin
  n := 0;
  for c: Context do
    if context[c].open then
      n := n + context[c].frame.pages;
    endif;
  endfor;
  return n;
end;

invariant "page is free or held by exactly one frame"
  forall p: Page do
    (free[p] & holders(p) = 0) | (!free[p] & holders(p) = 1)
  endforall;

invariant "one context per Port-ID"
  forall c: Context do
    forall d: Context do
      (c != d & context[c].open & context[d].open)
        -> context[c].frame.port_id != context[d].frame.port_id
    endforall
  endforall;

invariant "discarded Port-ID has no context"
  forall c: Context do
    context[c].open -> !discard[context[c].frame.port_id]
  endforall;

invariant "fragment in flight holds its context"
  fragment.state = APPEND
    -> (context[fragment.context].open
        & context[fragment.context].frame.port_id = fragment.port_id);

invariant "open page count matches open frames"
  open_pages = pages_of_open_frames();

invariant "held frame count matches frames with pages"
  frames_held = frames_with_pages();

invariant "expired context is checked within the age bound"
  forall c: Context do
    overdue[c] <= AGE_BOUND
  endforall;

-- Deadlock

liveness "drains to idle with every page free"
  phase = MATCH
  & !source.in_fragment
  & fragment.state = IDLE
  & queued = 0
  & !walk.active
  & open_pages = 0
  & frames_held = 0
  & (forall c: Context do !context[c].open endforall)
  & (forall p: Page do free[p] endforall);
