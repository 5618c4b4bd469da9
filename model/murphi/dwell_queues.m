-- Dwell buffer write queues against the reader and the pc_ready rule, cycle by cycle

const
  PULSES: 4;
  GATES: 8;
  LOG2_GATES: 3;
  ADDRESS_BITS: 5;
  SAMPLES: PULSES * GATES;
  FRONT_END_STAGES: 4;
  QUEUE_DEPTH: 3;
  QUEUE_BOUND: 2;
  READY_WAITS_FOR_READ: true;

type
  sample_t: 0..SAMPLES - 1;
  count_t: 0..SAMPLES;
  address_t: 0..SAMPLES - 1;
  bank_t: 0..3;
  tag_t: 0..ADDRESS_BITS - 1;
  occupancy_t: 0..QUEUE_DEPTH;

  write_t: record
    valid: boolean;
    tag: tag_t;
    sample: sample_t;
  end;

  queue_t: record
    count: occupancy_t;
    entry: array [0..QUEUE_DEPTH - 1] of write_t;
  end;

  cell_t: record
    full: boolean;
    tag: tag_t;
    sample: sample_t;
  end;

var
  accept_tag: tag_t;
  accept_index: sample_t;
  first_dwell: boolean;
  read_pending: boolean;
  read_started: boolean;
  read_tag: tag_t;
  read_index: count_t;
  front_end: array [1..FRONT_END_STAGES] of write_t;
  queue: array [bank_t] of queue_t;
  memory: array [address_t] of cell_t;

function next_tag(tag: tag_t): tag_t;
begin
  return (tag + 1) % ADDRESS_BITS;
end;

-- sample k of dwell d sits at k rotated left by d * LOG2_GATES
function address_of(tag: tag_t; sample: sample_t): address_t;
var
  rotation: 0..ADDRESS_BITS - 1;
begin
  rotation := (tag * LOG2_GATES) % ADDRESS_BITS;
  return ((sample << rotation) | (sample >> (ADDRESS_BITS - rotation))) & (SAMPLES - 1);
end;

-- even address bits select bank bit 0, odd ones bank bit 1
function bank_of(address: address_t): bank_t;
var
  even: 0..1;
  odd: 0..1;
begin
  even := 0;
  odd := 0;
  for bit: 0..ADDRESS_BITS - 1 do
    if bit % 2 = 0 then
      even := even ^ ((address >> bit) & 1);
    else
      odd := odd ^ ((address >> bit) & 1);
    endif;
  endfor;
  return 2 * odd + even;
end;

-- read j fetches gate j div PULSES of pulse j mod PULSES
function read_sample(j: sample_t): sample_t;
begin
  return (j % PULSES) * GATES + j / PULSES;
end;

procedure clear_write(var slot: write_t);
begin
  undefine slot;
  slot.valid := false;
end;

startstate "after reset"
begin
  accept_tag := 0;
  accept_index := 0;
  first_dwell := true;
  read_pending := false;
  read_started := false;
  undefine read_tag;
  read_index := SAMPLES;
  for s: 1..FRONT_END_STAGES do
    clear_write(front_end[s]);
  endfor;
  for b: bank_t do
    queue[b].count := 0;
    for e: 0..QUEUE_DEPTH - 1 do
      clear_write(queue[b].entry[e]);
    endfor;
  endfor;
  for a: address_t do
    undefine memory[a];
    memory[a].full := false;
  endfor;
end;

-- pc_valid from the pulse compressor; hold stands for the drain interlock on the reader
ruleset pc_valid: boolean; hold: boolean do
rule "cycle"
  !hold | (read_pending & read_index = SAMPLES)
==>
var
  read_bank: 0..4;
  address: address_t;
  head: write_t;
  stall: boolean;
  ready: boolean;
  arriving: write_t;
  arriving_bank: bank_t;
begin
  -- reader starts in the cycle after the dwell's last sample, once the last read ended
  if read_pending & read_index = SAMPLES & !hold then
    read_pending := false;
    if read_started then
      read_tag := next_tag(read_tag);
    else
      read_tag := 0;
    endif;
    read_started := true;
    read_index := 0;
  endif;

  read_bank := 4;
  if read_index < SAMPLES then
    address := address_of(read_tag, read_sample(read_index));
    assert memory[address].full "read finds its sample written";
    assert memory[address].tag = read_tag & memory[address].sample = read_sample(read_index)
      "read finds the sample of its own dwell";
    undefine memory[address];
    memory[address].full := false;
    read_bank := bank_of(address);
    read_index := read_index + 1;
  endif;

  -- the last front-end stage stalls on a full queue, counted before this cycle's writes
  arriving := front_end[FRONT_END_STAGES];
  stall := false;
  if arriving.valid then
    arriving_bank := bank_of(address_of(arriving.tag, arriving.sample));
    stall := queue[arriving_bank].count = QUEUE_DEPTH;
  endif;

  -- queue heads write wherever the reader is not
  for b: bank_t do
    if b != read_bank & queue[b].count > 0 then
      head := queue[b].entry[0];
      address := address_of(head.tag, head.sample);
      assert !memory[address].full "write lands only after the read of its address";
      memory[address].full := true;
      memory[address].tag := head.tag;
      memory[address].sample := head.sample;
      for e: 0..QUEUE_DEPTH - 2 do
        queue[b].entry[e] := queue[b].entry[e + 1];
      endfor;
      clear_write(queue[b].entry[QUEUE_DEPTH - 1]);
      queue[b].count := queue[b].count - 1;
    endif;
  endfor;

  if !stall then
    if arriving.valid then
      assert queue[arriving_bank].count < QUEUE_DEPTH "queue overflow";
      queue[arriving_bank].entry[queue[arriving_bank].count] := arriving;
      queue[arriving_bank].count := queue[arriving_bank].count + 1;
    endif;
    for s := FRONT_END_STAGES to 2 by -1 do
      front_end[s] := front_end[s - 1];
    endfor;
    clear_write(front_end[1]);

    -- pc_ready: read i of the previous dwell issued, this cycle or earlier
    ready := first_dwell
      | !READY_WAITS_FOR_READ
      | (read_started & next_tag(read_tag) = accept_tag & read_index > accept_index);
    if pc_valid & ready then
      front_end[1].valid := true;
      front_end[1].tag := accept_tag;
      front_end[1].sample := accept_index;
      if accept_index = SAMPLES - 1 then
        accept_index := 0;
        accept_tag := next_tag(accept_tag);
        first_dwell := false;
        read_pending := true;
      else
        accept_index := accept_index + 1;
      endif;
    endif;
  endif;
end;
endruleset;

invariant "queue stays within the asserted bound"
  forall b: bank_t do queue[b].count <= QUEUE_BOUND endforall;

liveness "intake reaches the next dwell"
  accept_index = 0;
