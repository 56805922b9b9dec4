-- Pixel spectrum read-modify-write and bank swap

-- One rule firing is one core clock cycle. Its parameters are the inputs of
-- that cycle: a pixel advance, an increment and its bin, and whether the
-- readout takes a word or a record descriptor. Every register is computed
-- from the values before the edge, as the RTL does.

const
  -- Reduced sizes: two banks of two words, two bins to a word
  WORDS       : 2;
  LANES       : 2;
  COUNT_MAX   : 3;
  TAGS        : 2;
  PIXELS      : 3;
  EVENTS      : 3;
  FIFO_DEPTH  : 2;
  QUEUE_DEPTH : 6;

  -- Swap hold in cycles, and the latest arrival of an increment after its
  -- pixel closed
  HOLD        : 4;
  LATENCY     : 3;

  -- Cycles the drain waits before its first word
  DRAIN_WAIT  : 4;

  -- Keep a pixel tag unused until every event of the pixel that had it
  -- before has arrived
  TAG_GUARD   : true;

  -- Check progress, which needs a liveness pass
  PROGRESS    : false;

  -- Lose the write that collides with the read, as the
  -- HIST_BREAK_FORWARDING variant of the RTL does
  BREAK_FORWARDING : false;

type
  Bank    : 0..1;
  Word    : 0..WORDS-1;
  Lane    : 0..LANES-1;
  Bin     : 0..WORDS*LANES-1;
  Count   : 0..COUNT_MAX;
  Forward : 0..3;
  Pixel   : 0..PIXELS-1;
  Tag     : 0..TAGS-1;
  Age     : 0..LATENCY+1;
  Address : record bank : Bank; word : Word; end;
  Counts  : array [Lane] of Count;
  Flags   : array [Lane] of boolean;

  -- One pipeline stage of hist_rmw
  Stage : record
    valid     : boolean;
    address   : Address;
    increment : Flags;
    zero      : boolean;
    output    : boolean;
  end;

  -- One record descriptor
  Descriptor : record
    pixel : Pixel;
    full  : boolean;
    bank  : Bank;
  end;

var
  -- run control
  pixel_number  : 0..PIXELS;
  current_bank  : Bank;
  leader        : boolean;
  advance_last  : boolean;
  tag_bank      : array [Tag] of Bank;
  bank_busy     : array [Bank] of boolean;
  hold_count    : array [Bank] of 0..HOLD-1;
  rc_draining   : boolean;
  drain_taken   : boolean;
  drain_emptied : boolean;
  drain_start   : boolean;
  drain_bank    : Bank;
  queue         : array [0..QUEUE_DEPTH-1] of Descriptor;
  queue_count   : 0..QUEUE_DEPTH;

  -- readout
  reading        : boolean;
  words_taken    : 0..WORDS;
  record_drained : boolean;

  -- histogram input and bin stages
  in_valid      : boolean;
  in_bank       : Bank;
  in_bin        : Bin;
  in_pixel      : Pixel;
  bin_valid     : boolean;
  bin_address   : Address;
  bin_lane      : Lane;
  bin_pixel     : Pixel;
  late_increment : boolean;

  -- drain in the histogram
  drain_active    : boolean;
  drain_bank_held : Bank;
  pix_count       : -DRAIN_WAIT..WORDS;
  credit          : 0..FIFO_DEPTH;
  fifo_count      : 0..FIFO_DEPTH;

  -- hist_rmw
  e_stage   : Stage;
  q_stage   : Stage;
  c_stage   : Stage;
  w_valid   : boolean;
  w_address : Address;
  mem_q     : Counts;
  q_clear   : boolean;
  q_collide : boolean;
  q_count   : array [Lane] of Forward;
  c_count   : array [Lane] of Forward;
  c_base    : Counts;
  w_value   : Counts;
  h_value   : Counts;
  memory    : array [Bank] of array [Word] of Counts;

  -- what the counts must be, and which pixels each bank holds
  expected     : array [Bank] of array [Word] of Counts;
  bank_open    : array [Bank] of boolean;
  bank_first   : array [Bank] of Pixel;
  bank_last    : array [Bank] of Pixel;
  close_age    : array [1..2] of Age;
  last_event   : Pixel;
  recorded     : array [Pixel] of boolean;
  events_used  : 0..EVENTS;

function same(a : Address; b : Address) : boolean;
begin
  return a.bank = b.bank & a.word = b.word;
end;

function saturate(value : 0..COUNT_MAX+3) : Count;
begin
  if value > COUNT_MAX then
    return COUNT_MAX;
  end;
  return value;
end;

function bit(flag : boolean) : 0..1;
begin
  return flag ? 1 : 0;
end;

-- Clear a stage, leaving its fields undefined so idle stages compare equal
procedure empty(var stage : Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure initialize();
begin
  pixel_number := 0;
  current_bank := 0;
  leader := true;
  advance_last := false;
  for t : Tag do tag_bank[t] := 0; end;
  for b : Bank do
    bank_busy[b] := false;
    hold_count[b] := 0;
  end;
  rc_draining := false;
  drain_taken := false;
  drain_emptied := false;
  drain_start := false;
  undefine drain_bank;
  undefine queue;
  queue_count := 0;

  reading := false;
  words_taken := 0;
  record_drained := false;

  in_valid := false;
  undefine in_bank;
  undefine in_bin;
  undefine in_pixel;
  bin_valid := false;
  undefine bin_address;
  undefine bin_lane;
  undefine bin_pixel;
  late_increment := false;

  drain_active := false;
  undefine drain_bank_held;
  pix_count := WORDS;
  credit := 0;
  fifo_count := 0;

  empty(e_stage);
  empty(q_stage);
  empty(c_stage);
  w_valid := false;
  undefine w_address;
  undefine mem_q;
  q_clear := false;
  q_collide := false;
  undefine q_count;
  undefine c_count;
  undefine c_base;
  undefine w_value;
  undefine h_value;

  -- Start from the state that the clear after reset leaves, with one bin
  -- of the first pixel a count below saturation, so that two increments
  -- reach it
  for b : Bank do
    for w : Word do
      for l : Lane do
        memory[b][w][l] := 0;
        expected[b][w][l] := 0;
      end;
    end;
  end;
  memory[0][0][0] := COUNT_MAX - 1;
  expected[0][0][0] := COUNT_MAX - 1;

  bank_open[0] := true;
  bank_open[1] := false;
  bank_first[0] := 0;
  bank_last[0] := 0;
  undefine bank_first[1];
  undefine bank_last[1];
  close_age[1] := LATENCY + 1;
  close_age[2] := LATENCY + 1;
  last_event := 0;
  for p : Pixel do recorded[p] := false; end;
  events_used := 0;
end;

startstate
begin
  initialize();
end;

-- Begin again once the run has stopped and every pixel is read out, so
-- that a state in which nothing can move is a deadlock
rule "start again"
  pixel_number = PIXELS & close_age[1] > LATENCY & queue_count = 0 &
  !rc_draining & !drain_active & fifo_count = 0 & !in_valid & !bin_valid &
  !e_stage.valid & !q_stage.valid & !c_stage.valid & !w_valid
==>
begin
  initialize();
end;

ruleset advance : boolean; event : 0..3; bin : Bin; take : boolean do
rule "core clock"
  -- Advance while pixel numbers last, never in the cycle after an advance,
  -- and stop the run in place of the last advance
  (!advance | (pixel_number < PIXELS & !advance_last &
               (!TAG_GUARD | pixel_number + 1 < TAGS | close_age[TAGS - 1] > LATENCY))) &
  -- Event 0 is none, 1 the current pixel, 2 and 3 the two before it, each
  -- no later than its latency and in trigger order
  (event = 0 | (events_used < EVENTS & event <= pixel_number + 1 &
                (event = 1 ? pixel_number < PIXELS : close_age[event - 1] <= LATENCY) &
                pixel_number + 1 - event >= last_event)) &
  (event != 0 | bin = 0)
==>
var
  pixel       : Pixel;
  overrun     : boolean;
  drain_go    : boolean;
  head        : Descriptor;
  record_valid, record_pop, word_pop : boolean;
  pix_late    : boolean;
  started, drain_begin, drain_issue, drain_done, waiting : boolean;
  op          : Stage;
  match_q, match_c, match_w : boolean;
  n_q_count   : array [Lane] of Forward;
  n_c_base    : Counts;
  n_w_value   : Counts;
  n_h_value   : Counts;
  n_mem_q     : Counts;
  n_bank_busy : array [Bank] of boolean;
  sum         : 0..COUNT_MAX+3;
  was_draining, was_drained : boolean;
  stop        : boolean;
begin
  was_draining := drain_active;
  was_drained := record_drained;

  -- Run control: the bank of the closed pixel and the drain
  overrun := bank_busy[1 - current_bank];
  stop := advance & pixel_number = PIXELS - 1;
  if queue_count > 0 then
    head := queue[0];
  else
    undefine head;
  end;
  drain_go := !rc_draining & queue_count > 0 & head.full &
              bank_busy[head.bank] & hold_count[head.bank] = 0;
  record_valid := queue_count > 0 & (!head.full | (rc_draining & !drain_taken));

  -- Readout: take a descriptor, then the words of a full record
  record_pop := record_valid & take & !reading;
  word_pop := reading & fifo_count > 0 & take;

  -- Histogram input: look up the bank of the tag
  -- (the bin stage below uses the values registered last cycle)
  pix_late := drain_active & in_valid & in_bank = drain_bank_held;

  -- Drain of the held bank, after a wait that lets accepted increments land
  started := pix_count >= 0;
  drain_begin := drain_start & !drain_active;
  waiting := drain_active & !started;
  drain_issue := drain_active & started & pix_count < WORDS & !bin_valid &
                 credit != FIFO_DEPTH;
  drain_done := drain_active & started & pix_count = WORDS & credit = 0;

  -- Pixel operation, increments first
  undefine op;
  op.valid := bin_valid | drain_issue;
  if bin_valid then
    op.address := bin_address;
    for l : Lane do op.increment[l] := l = bin_lane; end;
    op.zero := false;
    op.output := false;
  elsif drain_issue then
    op.address.bank := drain_bank_held;
    op.address.word := pix_count;
    for l : Lane do op.increment[l] := false; end;
    op.zero := true;
    op.output := true;
  end;

  -- Accepted increment: it must go to a bank that holds its pixel
  if bin_valid then
    assert bank_open[bin_address.bank] &
           bank_first[bin_address.bank] <= bin_pixel &
           bin_pixel <= bank_last[bin_address.bank]
      "an increment was counted in a bank that does not hold its pixel";
    expected[bin_address.bank][bin_address.word][bin_lane] :=
      saturate(expected[bin_address.bank][bin_address.word][bin_lane] + 1);
  end;

  -- hist_rmw: find older operations on the same address
  match_q := e_stage.valid & q_stage.valid & same(q_stage.address, e_stage.address);
  match_c := e_stage.valid & c_stage.valid & same(c_stage.address, e_stage.address);
  match_w := e_stage.valid & w_valid & same(w_address, e_stage.address) & !BREAK_FORWARDING;

  -- Read the count, before this edge's write
  if e_stage.valid then
    n_mem_q := memory[e_stage.address.bank][e_stage.address.word];
  else
    undefine n_mem_q;
  end;

  -- Count the increments in flight
  if e_stage.valid then
    for l : Lane do
      if e_stage.zero then
        n_q_count[l] := 0;
      else
        n_q_count[l] := bit(e_stage.increment[l]) +
                        bit(match_q & q_stage.increment[l]) +
                        bit(match_c & !(match_q & q_stage.zero) & c_stage.increment[l]);
      end;
    end;
  else
    undefine n_q_count;
  end;

  -- Take the base count
  if q_stage.valid then
    if q_clear then
      for l : Lane do n_c_base[l] := 0; end;
    elsif q_collide then
      n_c_base := h_value;
    else
      n_c_base := mem_q;
    end;
  else
    undefine n_c_base;
  end;

  -- Add and saturate
  if c_stage.valid then
    for l : Lane do
      sum := c_base[l] + c_count[l];
      n_w_value[l] := saturate(sum);
    end;
  else
    undefine n_w_value;
  end;

  -- Keep the written value for a colliding read one cycle later
  if w_valid then
    n_h_value := w_value;
  else
    undefine n_h_value;
  end;

  -- Output of a drain word, straight from memory
  if q_stage.valid & q_stage.output then
    for l : Lane do
      assert mem_q[l] = expected[q_stage.address.bank][q_stage.address.word][l]
        "a drained word differs from the counts of its bank";
      expected[q_stage.address.bank][q_stage.address.word][l] := 0;
    end;
    assert fifo_count < FIFO_DEPTH "the drain FIFO overflowed";
    fifo_count := fifo_count + 1;
  end;

  -- Write back
  if w_valid then
    memory[w_address.bank][w_address.word] := w_value;
  end;

  -- Advance the pipeline
  if e_stage.valid then
    q_clear := e_stage.zero | (match_q & q_stage.zero) | (match_c & c_stage.zero);
    q_collide := match_w;
  else
    q_clear := false;
    q_collide := false;
  end;
  w_valid := c_stage.valid;
  if c_stage.valid then
    w_address := c_stage.address;
  else
    undefine w_address;
  end;
  w_value := n_w_value;
  h_value := n_h_value;
  c_count := q_count;
  c_base := n_c_base;
  c_stage := q_stage;
  q_count := n_q_count;
  mem_q := n_mem_q;
  q_stage := e_stage;
  if op.valid then
    e_stage := op;
  else
    empty(e_stage);
  end;

  -- Drain FIFO and credit
  if word_pop then
    fifo_count := fifo_count - 1;
  end;
  if drain_issue & !word_pop then
    credit := credit + 1;
  elsif word_pop & !drain_issue then
    credit := credit - 1;
  end;

  -- Drain address
  if drain_begin then
    pix_count := -DRAIN_WAIT;
  elsif drain_issue | waiting then
    pix_count := pix_count + 1;
  end;
  if drain_begin then
    drain_active := true;
    drain_bank_held := drain_bank;
  elsif drain_done then
    drain_active := false;
    undefine drain_bank_held;
  end;

  -- Bin stage
  bin_valid := in_valid & !pix_late;
  late_increment := in_valid & pix_late;
  if in_valid & !pix_late then
    bin_address.bank := in_bank;
    bin_address.word := in_bin / LANES;
    bin_lane := in_bin % LANES;
    bin_pixel := in_pixel;
  else
    undefine bin_address;
    undefine bin_lane;
    undefine bin_pixel;
  end;

  -- Input stage
  in_valid := event != 0;
  if event != 0 then
    pixel := pixel_number + 1 - event;
    in_bank := tag_bank[pixel % TAGS];
    in_bin := bin;
    in_pixel := pixel;
    last_event := pixel;
    events_used := events_used + 1;
  else
    undefine in_bank;
    undefine in_bin;
    undefine in_pixel;
  end;

  -- Readout of the record queue
  if record_pop then
    assert !recorded[head.pixel] "a pixel got a second record";
    recorded[head.pixel] := true;
    if head.full then
      drain_taken := true;
      reading := true;
      words_taken := 0;
    end;
    for i := 0 to QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
  end;
  record_drained := false;
  if word_pop then
    words_taken := words_taken + 1;
    if words_taken = WORDS then
      reading := false;
      words_taken := 0;
      record_drained := true;
    end;
  end;

  -- Free the bank once the readout has every word and the histogram is idle
  n_bank_busy := bank_busy;
  if was_drained then
    drain_emptied := true;
  elsif drain_emptied & !was_draining then
    drain_emptied := false;
    rc_draining := false;
    n_bank_busy[drain_bank] := false;
    for w : Word do
      for l : Lane do
        assert expected[drain_bank][w][l] = 0 "a bank was freed with counts left in it";
      end;
    end;
    bank_open[drain_bank] := false;
    undefine bank_first[drain_bank];
    undefine bank_last[drain_bank];
    undefine drain_bank;
  end;

  -- Start the drain of a held bank
  drain_start := drain_go;
  if drain_go then
    rc_draining := true;
    drain_taken := false;
    drain_bank := head.bank;
  end;

  -- Swap hold
  for b : Bank do
    if hold_count[b] != 0 then
      hold_count[b] := hold_count[b] - 1;
    end;
  end;

  -- Close the pixel and pick the bank of the next one
  if advance then
    assert queue_count < QUEUE_DEPTH "the record queue overflowed";
    queue[queue_count].pixel := pixel_number;
    queue[queue_count].full := leader;
    queue[queue_count].bank := current_bank;
    queue_count := queue_count + 1;

    if stop | !overrun then
      n_bank_busy[current_bank] := true;
      hold_count[current_bank] := HOLD - 1;
    end;
    if !stop then
      if !overrun then
        current_bank := 1 - current_bank;
        bank_open[current_bank] := true;
        bank_first[current_bank] := pixel_number + 1;
      end;
      bank_last[current_bank] := pixel_number + 1;
      tag_bank[(pixel_number + 1) % TAGS] := current_bank;
      leader := !overrun;
    end;
    pixel_number := pixel_number + 1;

    close_age[2] := close_age[1];
    close_age[1] := 0;
  else
    for k := 1 to 2 do
      if close_age[k] <= LATENCY then
        close_age[k] := close_age[k] + 1;
      end;
    end;
  end;
  bank_busy := n_bank_busy;
  advance_last := advance;
end;
end;

-- Every count that left no drain is still in memory once the pipeline is empty
invariant "memory holds exactly the counts not yet drained"
  (!in_valid & !bin_valid & !e_stage.valid & !q_stage.valid & !c_stage.valid & !w_valid) ->
  forall b : Bank do forall w : Word do forall l : Lane do
    memory[b][w][l] = expected[b][w][l]
  end end end;

-- Every closed pixel has had its record once the queue is empty
invariant "a closed pixel has no record"
  queue_count = 0 ->
  forall p : Pixel do p < pixel_number -> recorded[p] end;

-- A bank is never drained while a pixel can still count into it
invariant "the drain started on the bank of the open pixel"
  (drain_active & pixel_number < PIXELS) -> drain_bank_held != current_bank;

liveness "every closed pixel is read out"
  !PROGRESS | (queue_count = 0 & !rc_draining & !drain_active & fifo_count = 0);

-- A hold that outlasts the latency leaves no increment late
invariant "an increment was late although the hold outlasts the latency"
  HOLD >= LATENCY -> !late_increment;

-- Cases the run must reach. A late increment is reached only with a hold
-- shorter than the latency.
cover "a late increment is dropped" late_increment | HOLD >= LATENCY;
cover "a count saturates" exists b : Bank do exists w : Word do exists l : Lane do
  memory[b][w][l] = COUNT_MAX end end end;
cover "a read collides with a write" q_stage.valid & q_collide;
cover "three increments of one word in flight" q_stage.valid & c_stage.valid & w_valid &
  same(q_stage.address, c_stage.address) & same(c_stage.address, w_address);
cover "an increment lands during a drain" drain_active & bin_valid;
cover "an advance overruns" !leader;
