-- One map bank's read-modify-write pipeline, edge by edge

const
  WORDS: 2;
  ACC_MAX: 3;
  UPDATE_MAX: 2;
  FORWARD_DEPTH: 3;

type
  word_t: 0..WORDS - 1;
  value_t: 0..ACC_MAX;
  update_t: 1..UPDATE_MAX;
  request_t: 0..WORDS;
  total_t: 0..ACC_MAX + UPDATE_MAX;

  -- port A output and the capture flop
  read_t: record
    valid: boolean;
    addr: word_t;
    update: update_t;
    data: value_t;
    expect: value_t;
  end;

  -- sum register driving port B
  sum_t: record
    valid: boolean;
    addr: word_t;
    value: value_t;
    expect: value_t;
  end;

  -- sums written at the last two edges
  written_t: record
    valid: boolean;
    addr: word_t;
    value: value_t;
  end;

var
  memory: array [word_t] of value_t;
  ghost: array [word_t] of value_t;
  port_a: read_t;
  capture: read_t;
  sum: sum_t;
  written: array [1..2] of written_t;

function saturate(total: total_t): value_t;
begin
  if total > ACC_MAX then
    return ACC_MAX;
  endif;
  return total;
end;

procedure clear_read(var stage: read_t);
begin
  undefine stage;
  stage.valid := false;
end;

startstate "banks cleared"
begin
  for w: word_t do
    memory[w] := 0;
    ghost[w] := 0;
  endfor;
  clear_read(port_a);
  clear_read(capture);
  undefine sum;
  sum.valid := false;
  for i: 1..2 do
    undefine written[i];
    written[i].valid := false;
  endfor;
end;

-- request = WORDS is an idle cycle
ruleset request: request_t; update: update_t do
rule "edge"
  request < WORDS | update = 1
==>
var
  next_port_a: read_t;
  next_sum: sum_t;
  base: value_t;
begin
  -- port A read of the new update
  clear_read(next_port_a);
  if request < WORDS then
    ghost[request] := saturate(ghost[request] + update);
    next_port_a.valid := true;
    next_port_a.addr := request;
    next_port_a.update := update;
    next_port_a.expect := ghost[request];

    -- port B writes this word at this edge, so the read is not issued
    if !(sum.valid & sum.addr = request) then
      next_port_a.data := memory[request];
    endif;
  endif;

  -- sum of the captured update from the youngest match
  undefine next_sum;
  next_sum.valid := false;
  if capture.valid then
    if sum.valid & sum.addr = capture.addr then
      base := sum.value;
    elsif written[1].valid & written[1].addr = capture.addr then
      base := written[1].value;
    elsif FORWARD_DEPTH >= 3 & written[2].valid & written[2].addr = capture.addr then
      base := written[2].value;
    else
      base := capture.data;
    endif;
    next_sum.valid := true;
    next_sum.addr := capture.addr;
    next_sum.value := saturate(base + capture.update);
    next_sum.expect := capture.expect;
  endif;

  -- port B write
  written[2] := written[1];
  undefine written[1];
  written[1].valid := false;
  if sum.valid then
    assert sum.value = sum.expect "write holds every earlier update to its word exactly once";
    memory[sum.addr] := sum.value;
    written[1].valid := true;
    written[1].addr := sum.addr;
    written[1].value := sum.value;
  endif;

  sum := next_sum;
  capture := port_a;
  port_a := next_port_a;
end;
endruleset;

invariant "quiet bank holds every update"
  (!port_a.valid & !capture.valid & !sum.valid) ->
    forall w: word_t do memory[w] = ghost[w] endforall;
