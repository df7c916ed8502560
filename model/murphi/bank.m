const
  WORDS: 2;
  BINS: 2;
  COUNT_MAX: 3;

type
  Address: 0..WORDS - 1;
  Bin: 0..BINS - 1;
  Count: 0..COUNT_MAX;
  Word: array [Bin] of Count;

  Operation: enum { Vote, ScanRead };
  Mode: enum { Clearing, Voting, Scanning, Draining };

  Stage: record
    valid: boolean;
    operation: Operation;
    address: Address;
    bin: Bin;
    expected: Word;
  end;

var
  sram: array [Address] of Word;
  sram_output: Word;

  issue: Stage;
  read: Stage;
  compare: Stage;
  read_data: Word;
  write_valid: boolean;
  write_address: Address;
  write_data: Word;
  forward_valid: boolean;
  forward_address: Address;

  mode: Mode;
  odd_edge: boolean;
  clear_address: Address;
  clear_done: boolean;
  scan_address: Address;

  ideal: array [Address] of Word;

procedure empty_stage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.operation;
  undefine stage.address;
  undefine stage.bin;
  undefine stage.expected;
end;

function zero_word(): Word;
var
  word: Word;
begin
  for b: Bin do
    word[b] := 0;
  endfor;
  return word;
end;

-- after a scan, the next event waits until the last clear is in the write registers
function may_start(): boolean;
begin
  return mode = Voting | (mode = Draining & !read.valid & !compare.valid);
end;

function pipeline_empty(): boolean;
begin
  return !issue.valid & !read.valid & !compare.valid & !write_valid;
end;

-- datapath registers have no reset, so they are left undefined and any read of them is an error
procedure reset_bank();
begin
  empty_stage(issue);
  empty_stage(read);
  empty_stage(compare);
  undefine sram_output;
  undefine read_data;
  write_valid := false;
  undefine write_address;
  undefine write_data;
  forward_valid := false;
  undefine forward_address;
  mode := Clearing;
  odd_edge := false;
  clear_address := 0;
  clear_done := false;
  undefine scan_address;
  for a: Address do
    ideal[a] := zero_word();
  endfor;
end;

-- the post-reset clear writes one word a cycle and has the port to itself
procedure clear_edge();
begin
  if write_valid then
    sram[write_address] := write_data;
    write_valid := false;
    undefine write_address;
    undefine write_data;
  endif;

  if !clear_done then
    write_valid := true;
    write_address := clear_address;
    write_data := zero_word();
    if clear_address = WORDS - 1 then
      clear_done := true;
      undefine clear_address;
    else
      clear_address := clear_address + 1;
    endif;
  elsif !write_valid then
    mode := Voting;
  endif;

  odd_edge := !odd_edge;
end;

-- even edge: write, register the read word, issue
procedure even_edge(operation: Operation; present: boolean; address: Address; bin: Bin);
begin
  if write_valid then
    sram[write_address] := write_data;
    write_valid := false;
    undefine write_address;
  endif;

  compare := read;
  if read.valid then
    read_data := sram_output;
  else
    undefine read_data;
  endif;
  empty_stage(read);
  undefine sram_output;

  if present then
    issue.valid := true;
    issue.operation := operation;
    issue.address := address;
    issue.expected := ideal[address];
    if operation = Vote then
      issue.bin := bin;
      if ideal[address][bin] < COUNT_MAX then
        ideal[address][bin] := ideal[address][bin] + 1;
      endif;
    else
      undefine issue.bin;
      ideal[address] := zero_word();
    endif;
  endif;

  odd_edge := true;
end;

-- odd edge: read, compare and select, add, load the write registers
procedure odd_edge_step();
var
  selected: Word;
begin
  if write_valid then
    error "write pending at an odd edge, where the port reads";
  endif;

  if issue.valid then
    sram_output := sram[issue.address];
  endif;
  read := issue;
  empty_stage(issue);

  if compare.valid then
    if forward_valid & forward_address = compare.address then
      selected := write_data;
    else
      selected := read_data;
    endif;

    if selected != compare.expected then
      if compare.operation = Vote then
        error "vote missed an increment still in flight";
      else
        error "scan read a count that differs from the votes";
      endif;
    endif;

    write_valid := true;
    write_address := compare.address;
    if compare.operation = Vote then
      if selected[compare.bin] < COUNT_MAX then
        selected[compare.bin] := selected[compare.bin] + 1;
      endif;
      write_data := selected;
      forward_valid := true;
      forward_address := compare.address;
    else
      write_data := zero_word();
      forward_valid := false;
      undefine forward_address;
    endif;
  endif;
  empty_stage(compare);
  undefine read_data;

  odd_edge := false;
end;

-- clock edges
rule "clear edge"
  mode = Clearing
==>
begin
  clear_edge();
endrule;

rule "odd edge"
  mode != Clearing & odd_edge
==>
begin
  odd_edge_step();
endrule;

rule "even edge, no vote"
  (mode = Voting | mode = Draining) & !odd_edge
==>
begin
  even_edge(Vote, false, 0, 0);
endrule;

ruleset address: Address; bin: Bin do
  rule "even edge, vote"
    !odd_edge & may_start()
  ==>
  begin
    mode := Voting;
    even_edge(Vote, true, address, bin);
  endrule;
endruleset;

-- the scan may start right behind the last vote
rule "even edge, scan read"
  !odd_edge & (may_start() | mode = Scanning)
==>
begin
  if mode != Scanning then
    mode := Scanning;
    scan_address := 0;
  endif;
  even_edge(ScanRead, true, scan_address, 0);
  if scan_address = WORDS - 1 then
    mode := Draining;
    undefine scan_address;
  else
    scan_address := scan_address + 1;
  endif;
endrule;

rule "reset"
  true
==>
begin
  reset_bank();
endrule;

-- power-up contents; the reset rule reaches every other pattern
ruleset contents: Count do
  startstate "power-up"
  begin
    for a: Address do
      for b: Bin do
        sram[a][b] := (contents + a + b) % (COUNT_MAX + 1);
      endfor;
    endfor;
    reset_bank();
  endstartstate;
endruleset;

invariant "bank and pipeline hold the ideal counts"
  mode = Voting & pipeline_empty() ->
    forall a: Address do sram[a] = ideal[a] endforall;

liveness "bank drains into voting"
  mode = Voting & pipeline_empty();
