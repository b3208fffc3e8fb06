const
  WORDS: 2;
  PARTS: 2;

type
  word_t: 0..WORDS-1;
  part_t: 0..PARTS-1;
  bit_t: 0..1;
  data_t: array [part_t] of bit_t;
  op_t: enum { Read, Narrow, Full };

  access_t: record
    valid: boolean;
    op: op_t;
    word: word_t;
    part: part_t;
    value: bit_t;
    data: data_t;
    expected: data_t;
    sram: data_t;
  end;

  forward_t: record
    valid: boolean;
    word: word_t;
    data: data_t;
  end;

  return_t: record
    valid: boolean;
    data: data_t;
    expected: data_t;
  end;

var
  sram: array [word_t] of data_t;
  reference: array [word_t] of data_t;

  -- stage registers, named by the cycle that the access spends in them
  sram_pins: access_t;
  sram_out: access_t;
  merge: access_t;
  forward: forward_t;
  align: return_t;

procedure Empty(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

-- one clock edge, with the next access reaching the SRAM pins
procedure Clock(next: access_t);
var
  write_back: boolean;
  base: data_t;
  merged: data_t;
  read_data: data_t;
begin
  undefine merged;
  undefine read_data;

  -- output register to lane_out
  if align.valid then
    for i: part_t do
      if align.data[i] != align.expected[i] then
        error "read returned a stale word";
      endif;
    endfor;
  endif;
  undefine align;
  align.valid := false;

  -- a full write of the same word one pick later has already written the SRAM
  write_back := merge.valid & merge.op = Narrow
                & !(sram_out.valid & sram_out.op = Full & sram_out.word = merge.word);

  if write_back & sram_pins.valid then
    error "write-back in a cycle that an access uses";
  endif;

  -- forwarding select and merge
  if merge.valid & merge.op != Full then
    if forward.valid & forward.word = merge.word then
      base := forward.data;
    else
      base := merge.sram;
    endif;
    if merge.op = Read then
      align.valid := true;
      align.data := base;
      align.expected := merge.expected;
    else
      merged := base;
      merged[merge.part] := merge.value;
    endif;
  endif;

  -- SRAM port
  if sram_pins.valid & sram_pins.op != Full then
    read_data := sram[sram_pins.word];
  endif;
  if sram_pins.valid & sram_pins.op = Full then
    sram[sram_pins.word] := sram_pins.data;
  endif;
  if write_back then
    sram[merge.word] := merged;
  endif;

  -- forwarding register
  if merge.valid & merge.op = Narrow then
    forward.valid := true;
    forward.word := merge.word;
    forward.data := merged;
  else
    undefine forward;
    forward.valid := false;
  endif;

  -- advance
  merge := sram_out;
  sram_out := sram_pins;
  if sram_out.valid & sram_out.op != Full then
    sram_out.sram := read_data;
  endif;
  sram_pins := next;
end;

-- the scheduler leaves the SRAM cycle of a narrow write-back empty
function Bubble(): boolean;
begin
  return sram_out.valid & sram_out.op = Narrow;
end;

ruleset op: op_t; w: word_t; part: part_t; first: bit_t; second: bit_t do
  rule "pick"
    !Bubble()
    & (op = Read -> part = 0 & first = 0 & second = 0)
    & (op = Narrow -> second = 0)
    & (op = Full -> part = 0)
  ==>
  var next: access_t;
  begin
    undefine next;
    next.valid := true;
    next.op := op;
    next.word := w;
    switch op
      case Read:
        next.expected := reference[w];
      case Narrow:
        next.part := part;
        next.value := first;
        reference[w][part] := first;
      case Full:
        next.data[0] := first;
        next.data[1] := second;
        reference[w] := next.data;
    endswitch;
    Clock(next);
  end;
endruleset;

rule "no pick"
  true
==>
var next: access_t;
begin
  Empty(next);
  Clock(next);
end;

invariant "SRAM holds every write once the pipeline is empty"
  (!sram_pins.valid & !sram_out.valid & !merge.valid & !align.valid)
  -> forall w: word_t do forall i: part_t do sram[w][i] = reference[w][i] endforall endforall;

cover "read forwarded from a narrow write"
  merge.valid & merge.op = Read & forward.valid & forward.word = merge.word;

cover "narrow writes merged back to back"
  merge.valid & merge.op = Narrow & forward.valid & forward.word = merge.word;

cover "write-back cancelled"
  merge.valid & merge.op = Narrow & sram_out.valid & sram_out.op = Full & sram_out.word = merge.word;

startstate
begin
  for w: word_t do
    for i: part_t do
      sram[w][i] := 0;
      reference[w][i] := 0;
    endfor;
  endfor;
  Empty(sram_pins);
  Empty(sram_out);
  Empty(merge);
  undefine forward;
  forward.valid := false;
  undefine align;
  align.valid := false;
end;
