-- Reassembly message model

const
  PORT_IDS: 3;
  CONTEXTS: 2;
  PAGES: 3;
  OPEN_PAGE_CAP: 2;
  OUT_QUEUE_DEPTH: 2;
  PAGE_WORDS: 2;
  FRAGMENT_WORDS: 2;

  -- A word position that no delivered frame reaches. It also marks the words
  -- that follow a truncated fragment until the frame ends.
  LONG_FRAME: 4;

type
  PortId: scalarset(PORT_IDS);
  Context: scalarset(CONTEXTS);
  Page: scalarset(PAGES);
  PageCount: 0..PAGES;
  Fill: 0..PAGE_WORDS;
  WordIndex: 0..PAGE_WORDS-1;
  Position: 0..LONG_FRAME;
  QueueIndex: 0..OUT_QUEUE_DEPTH-1;
  QueueCount: 0..OUT_QUEUE_DEPTH;

  -- Data is abstracted to the Port-ID and the position of the word in its frame
  Word: record
    port_id: PortId;
    position: Position;
  end;

  Frame: record
    port_id: PortId;
    pages: PageCount;
    head: Page;
    tail: Page;
    fill: Fill;
  end;

  ContextEntry: record
    open: boolean;
    expired: boolean;
    frame: Frame;
  end;

  EventKind: enum { NO_EVENT, HEADER, DATA, TRUNC, AGE_OUT };

  Event: record
    kind: EventKind;
    port_id: PortId;
    last_fragment: boolean;
    word: Word;
    last_word: boolean;
    context: Context;
  end;

  FragmentState: enum { IDLE, APPEND, WHOLE, DISCARD };

  Fragment: record
    state: FragmentState;
    port_id: PortId;
    last_fragment: boolean;
    context: Context;
  end;

  Refusal: enum { ACCEPT, QUEUE_FULL, CAP_FULL, NO_PAGE };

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
  event: Event;

  -- context file
  context: array[Context] of ContextEntry;
  fragment: Fragment;
  whole: Frame;
  discard: array[PortId] of boolean;
  open_pages: 0..OPEN_PAGE_CAP;
  frames_held: QueueCount;

  -- fragment buffer
  free: array[Page] of boolean;
  link: array[Page] of Page;
  store: array[Page] of array[WordIndex] of Word;

  -- frame output
  queue: array[QueueIndex] of Entry;
  queued: QueueCount;
  walk: Walk;

-- Frame state

function has_context(id: PortId): boolean;
begin
  return exists c: Context do context[c].open & context[c].frame.port_id = id endexists;
end;

function context_of(id: PortId): Context;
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

function current_frame(): Frame;
begin
  if fragment.state = APPEND then
    return context[fragment.context].frame;
  endif;
  return whole;
end;

function storing(): boolean;
begin
  return fragment.state = APPEND | fragment.state = WHOLE;
end;

function needs_page(f: Frame): boolean;
begin
  return f.pages = 0 | f.fill = PAGE_WORDS;
end;

-- Check the limits in a fixed order, so that each drop has one counter
function refusal(f: Frame; is_open: boolean): Refusal;
begin
  if f.pages = 0 & frames_held = OUT_QUEUE_DEPTH then
    return QUEUE_FULL;
  endif;
  if is_open & open_pages = OPEN_PAGE_CAP then
    return CAP_FULL;
  endif;
  if !exists p: Page do free[p] endexists then
    return NO_PAGE;
  endif;
  return ACCEPT;
end;

function takes_page(): boolean;
var
  f: Frame;
begin
  if event.kind != DATA | !storing() then
    return false;
  endif;
  f := current_frame();
  return needs_page(f) & refusal(f, fragment.state = APPEND) = ACCEPT;
end;

function opens_context(): boolean;
begin
  return event.kind = HEADER
       & fragment.state = IDLE
       & !event.last_fragment
       & !discard[event.port_id]
       & !has_context(event.port_id)
       & exists c: Context do !context[c].open endexists;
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

-- Frame updates

procedure enqueue(e: Entry);
begin
  if queued = OUT_QUEUE_DEPTH then
    error "output queue overflow";
  endif;
  queue[queued] := e;
  queued := queued + 1;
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
  f.fill := 0;
  if is_open then
    open_pages := open_pages + 1;
  endif;
end;

procedure store_word(var f: Frame; w: Word);
begin
  store[f.tail][f.fill] := w;
  f.fill := f.fill + 1;
end;

-- Queue a dropped frame so that the page walk returns its pages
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

procedure close_context(c: Context);
begin
  open_pages := open_pages - context[c].frame.pages;
  undefine context[c];
  context[c].open := false;
end;

procedure end_fragment();
begin
  undefine fragment;
  fragment.state := IDLE;
end;

-- Drop the frame of the fragment in progress and discard the rest of it
procedure drop_current();
begin
  if fragment.state = APPEND then
    drop_frame(context[fragment.context].frame);
    close_context(fragment.context);
    if !fragment.last_fragment then
      discard[fragment.port_id] := true;
    endif;
  elsif fragment.state = WHOLE then
    drop_frame(whole);
    undefine whole;
  endif;
  fragment.state := DISCARD;
  undefine fragment.context;
end;

procedure store_data();
begin
  if fragment.state = APPEND then
    store_word(context[fragment.context].frame, event.word);
  else
    store_word(whole, event.word);
  endif;
end;

procedure take_page(p: Page);
begin
  if fragment.state = APPEND then
    add_page(context[fragment.context].frame, p, true);
  else
    add_page(whole, p, false);
  endif;
end;

procedure finish_word();
begin
  if event.last_word then
    if fragment.state = APPEND & fragment.last_fragment then
      complete_frame(context[fragment.context].frame);
      close_context(fragment.context);
    elsif fragment.state = WHOLE then
      complete_frame(whole);
      undefine whole;
    endif;
    end_fragment();
  endif;
  undefine event;
  event.kind := NO_EVENT;
end;

procedure check_port_id();
begin
  if fragment.state = IDLE then
    error "data word outside a fragment";
  endif;
  if event.word.port_id != fragment.port_id then
    error "data word of another Port-ID";
  endif;
end;

-- Delineator

ruleset id: PortId; lf: boolean; words: 1..FRAGMENT_WORDS do
  rule "send header"
    !closed & !source.in_fragment & event.kind = NO_EVENT
  ==>
  begin
    source.in_fragment := true;
    source.port_id := id;
    source.last_fragment := lf;
    source.words_left := words;

    undefine event;
    event.kind := HEADER;
    event.port_id := id;
    event.last_fragment := lf;
  end;
end;

rule "send data word"
  source.in_fragment & event.kind = NO_EVENT
==>
var
  id: PortId;
begin
  id := source.port_id;
  undefine event;
  event.kind := DATA;
  event.word.port_id := id;
  event.word.position := position[id];
  event.last_word := source.words_left = 1;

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
end;

rule "send truncation"
  source.in_fragment & event.kind = NO_EVENT
==>
begin
  -- mark the rest of the frame as damaged
  if source.last_fragment then
    position[source.port_id] := 0;
  else
    position[source.port_id] := LONG_FRAME;
  endif;

  undefine source;
  source.in_fragment := false;
  undefine event;
  event.kind := TRUNC;
end;

-- Stopping traffic lets the liveness property ask for a drain without new
-- fragments.
rule "stop traffic"
  !closed
==>
begin
  closed := true;
end;

-- Aging

ruleset c: Context do
  rule "pass age limit"
    context[c].open & !context[c].expired
  ==>
  begin
    context[c].expired := true;
  end;

  rule "issue age-out in empty slot"
    event.kind = NO_EVENT & context[c].open & context[c].expired
  ==>
  begin
    undefine event;
    event.kind := AGE_OUT;
    event.context := c;
  end;
end;

-- Context file

ruleset c: Context do
  rule "take header and open context"
    opens_context() & !context[c].open
  ==>
  begin
    undefine fragment;
    fragment.state := APPEND;
    fragment.port_id := event.port_id;
    fragment.last_fragment := false;
    fragment.context := c;

    undefine context[c];
    context[c].open := true;
    context[c].expired := false;
    context[c].frame.port_id := event.port_id;
    context[c].frame.pages := 0;
    context[c].frame.fill := 0;

    undefine event;
    event.kind := NO_EVENT;
  end;
end;

rule "take header"
  event.kind = HEADER & !opens_context()
==>
var
  id: PortId;
  lf: boolean;
begin
  if fragment.state != IDLE then
    error "header inside a fragment";
  endif;
  id := event.port_id;
  lf := event.last_fragment;
  undefine fragment;
  fragment.port_id := id;
  fragment.last_fragment := lf;

  if discard[id] then
    cover "DROP_DISCARD" true;
    fragment.state := DISCARD;
    if lf then
      discard[id] := false;
    endif;
  elsif has_context(id) then
    fragment.state := APPEND;
    fragment.context := context_of(id);
    cover "continuation finds a partly filled page"
      context[fragment.context].frame.fill < PAGE_WORDS;
  elsif lf then
    fragment.state := WHOLE;
    undefine whole;
    whole.port_id := id;
    whole.pages := 0;
    whole.fill := 0;
  else
    cover "DROP_CONTEXT" true;
    fragment.state := DISCARD;
    discard[id] := true;
  endif;

  undefine event;
  event.kind := NO_EVENT;
end;

ruleset p: Page do
  rule "take data word into new page"
    takes_page() & free[p]
  ==>
  begin
    check_port_id();
    cover "whole frame takes the reserve" fragment.state = WHOLE & open_pages = OPEN_PAGE_CAP;
    take_page(p);
    store_data();
    finish_word();
  end;
end;

rule "take data word"
  event.kind = DATA & !takes_page()
==>
var
  f: Frame;
begin
  check_port_id();
  if storing() then
    f := current_frame();
    if needs_page(f) then
      cover "DROP_QUEUE" refusal(f, fragment.state = APPEND) = QUEUE_FULL;
      cover "DROP_CAP" refusal(f, fragment.state = APPEND) = CAP_FULL;
      cover "DROP_PAGE" refusal(f, fragment.state = APPEND) = NO_PAGE;
      drop_current();
    else
      store_data();
    endif;
  endif;
  finish_word();
end;

rule "take truncation"
  event.kind = TRUNC
==>
begin
  if fragment.state = IDLE then
    error "truncation outside a fragment";
  endif;

  if storing() then
    cover "DROP_TRUNC" true;
    drop_current();
  endif;
  end_fragment();
  undefine event;
  event.kind := NO_EVENT;
end;

rule "take age-out"
  event.kind = AGE_OUT
==>
var
  c: Context;
  id: PortId;
  cancel: boolean;
begin
  c := event.context;
  if context[c].open & context[c].expired then
    cancel := false;
    if fragment.state = APPEND then
      cancel := fragment.context = c;
    endif;

    -- drop the frame unless a fragment of it is in flight
    cover "age-out cancelled" cancel;
    cover "DROP_AGED" !cancel;
    if !cancel then
      id := context[c].frame.port_id;
      drop_frame(context[c].frame);
      close_context(c);
      discard[id] := true;
    endif;
  endif;

  undefine event;
  event.kind := NO_EVENT;
end;

-- Frame output

rule "start page walk"
  !walk.active & queued > 0
==>
begin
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
end;

rule "send page and release it"
  walk.active
==>
var
  p: Page;
  words: Fill;
begin
  alias f: walk.entry.frame do
    p := f.head;
    if f.pages = 1 then
      words := f.fill;
    else
      words := PAGE_WORDS;
    endif;

    -- check the words against the frame
    cover "frame leaves from two pages" !walk.entry.dropped & f.pages = 2;
    if !walk.entry.dropped then
      for i: WordIndex do
        if i < words then
          assert store[p][i].port_id = f.port_id "word of another Port-ID";
          assert store[p][i].position = walk.position "word out of place";
          walk.position := walk.position + 1;
        endif;
      endfor;
    endif;

    -- read the link before the page goes back to the pool
    if f.pages > 1 then
      f.head := link[p];
    endif;
    f.pages := f.pages - 1;
    assert !free[p] "released page is free";
    free[p] := true;
    undefine link[p];
    undefine store[p];

    if f.pages = 0 then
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
  endalias;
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
  undefine event;
  event.kind := NO_EVENT;

  for c: Context do
    undefine context[c];
    context[c].open := false;
  endfor;
  undefine fragment;
  fragment.state := IDLE;
  undefine whole;
  open_pages := 0;
  frames_held := 0;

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

function chain_ends_at_tail(f: Frame): boolean;
var
  q: Page;
begin
  if f.pages = 0 then
    return true;
  endif;
  q := f.head;
  for i: 1..PAGES do
    if i < f.pages then
      q := link[q];
    endif;
  endfor;
  return q = f.tail;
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

invariant "open frame ends at its tail page"
  forall c: Context do
    context[c].open -> chain_ends_at_tail(context[c].frame)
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

invariant "open context between fragments holds a page"
  forall c: Context do
    (context[c].open & !(fragment.state = APPEND & fragment.context = c))
      -> context[c].frame.pages > 0
  endforall;

invariant "open page count matches open frames"
  open_pages = pages_of_open_frames();

invariant "held frame count matches frames with pages"
  frames_held = frames_with_pages();

-- Deadlock

liveness "drains to idle with every page free"
  !source.in_fragment
  & event.kind = NO_EVENT
  & fragment.state = IDLE
  & queued = 0
  & !walk.active
  & open_pages = 0
  & frames_held = 0
  & (forall c: Context do !context[c].open endforall)
  & (forall p: Page do free[p] endforall);
