-- ============================================================================
-- pipeline.m : slice pipeline, tables and bypass, cycle by cycle
-- ============================================================================

-- Two groups in the same bank, so that both rows share every macro. A table
-- row is reduced to a small value whose update depends on what was read, so
-- that a stale read changes what is written.

const
  GROUPS : 2;
  VALUES : 4;

type
  group_t : 0..GROUPS-1;
  value_t : 0..VALUES-1;
  phase_t : 0..1;

  kind_t : enum { TRANSMIT, ACK, CNP, READ, CONFIG };

  row_t : record
    bitmap   : value_t;
    sequence : value_t;
  end;

  stage_t : record
    valid  : boolean;
    kind   : kind_t;
    group  : group_t;
    bypass : boolean;
    before : row_t;
    data   : row_t;
  end;

  update_t : record
    loaded         : boolean;
    fresh          : boolean;
    group          : group_t;
    row            : row_t;
    write_bitmap   : boolean;
    write_sequence : boolean;
  end;

var
  phase       : phase_t;
  memory      : array [group_t] of row_t;
  reference   : array [group_t] of row_t;
  issue_stage : stage_t;
  read_stage  : stage_t;
  data_stage  : stage_t;
  update      : update_t;

-- ============================================================================
-- Event update
-- ============================================================================

-- A transmit into a full row and an ACK to an empty one only count, so they
-- write the sequence entry alone. A group read writes nothing.
procedure apply(kind : kind_t; var row : row_t;
                var write_bitmap : boolean; var write_sequence : boolean);
begin
  write_bitmap := false;
  write_sequence := false;
  switch kind
  case TRANSMIT:
    if row.bitmap = VALUES-1 then
      row.sequence := (row.sequence + 1) % VALUES;
      write_sequence := true;
    else
      row.bitmap := row.bitmap + 1;
      row.sequence := (row.sequence + 1) % VALUES;
      write_bitmap := true;
      write_sequence := true;
    endif;
  case ACK:
    if row.bitmap = 0 then
      row.sequence := (row.sequence + 1) % VALUES;
      write_sequence := true;
    else
      row.bitmap := row.bitmap - 1;
      write_bitmap := true;
    endif;
  case CNP:
    row.sequence := (row.sequence + 2) % VALUES;
    write_sequence := true;
  case READ:
  case CONFIG:
    row.bitmap := 0;
    row.sequence := 0;
    write_bitmap := true;
    write_sequence := true;
  endswitch;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

procedure clock(arrive : boolean; group : group_t; kind : kind_t);
var
  old_issue      : stage_t;
  old_read       : stage_t;
  old_data       : stage_t;
  reading        : boolean;
  writing        : boolean;
  merged         : row_t;
  write_bitmap   : boolean;
  write_sequence : boolean;
  sequential     : row_t;
begin
  old_issue := issue_stage;
  old_read := read_stage;
  old_data := data_stage;

  -- SRAM schedule of the bank
  reading := old_issue.valid;
  writing := update.fresh & (update.write_bitmap | update.write_sequence);
  assert !(reading & writing) "bank read and written on the same edge";
  assert reading -> phase = 1 "SRAM read on an even edge";
  assert writing -> phase = 0 "SRAM write on an odd edge";

  -- write back U on the edge after it was loaded
  if writing then
    if update.write_bitmap then
      memory[update.group].bitmap := update.row.bitmap;
    endif;
    if update.write_sequence then
      memory[update.group].sequence := update.row.sequence;
    endif;
  endif;

  -- update stage with the same-group bypass
  if old_data.valid then
    if old_data.bypass then
      merged := update.row;
    else
      merged := old_data.data;
    endif;
    assert merged = old_data.before "issue saw a state that sequential execution would not";
    apply(old_data.kind, merged, write_bitmap, write_sequence);
    update.loaded := true;
    update.fresh := true;
    update.group := old_data.group;
    update.row := merged;
    update.write_bitmap := write_bitmap;
    update.write_sequence := write_sequence;
  else
    update.fresh := false;
  endif;

  -- read data register
  data_stage := old_read;

  -- SRAM read, odd edge
  read_stage := old_issue;
  if old_issue.valid then
    read_stage.data := memory[old_issue.group];
  endif;

  -- issue register and registered group compare
  undefine issue_stage;
  issue_stage.valid := arrive;
  if arrive then
    issue_stage.kind := kind;
    issue_stage.group := group;
    issue_stage.bypass := old_read.valid & old_read.group = group;
    issue_stage.before := reference[group];
    sequential := reference[group];
    apply(kind, sequential, write_bitmap, write_sequence);
    reference[group] := sequential;
  endif;

  -- U is dead once no issue can still select it
  if !update.fresh & !(data_stage.valid & data_stage.bypass) then
    undefine update;
    update.loaded := false;
    update.fresh := false;
  endif;

  phase := 1 - phase;
end;

-- ============================================================================
-- Rules
-- ============================================================================

rule "edge without issue"
  true
==>
begin
  clock(false, 0, READ);
end;

ruleset group : group_t; kind : kind_t do

  rule "edge with issue"
    phase = 0
  ==>
  begin
    clock(true, group, kind);
  end;

endruleset;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "after the clear sequence"
begin
  phase := 0;
  for g : group_t do
    memory[g].bitmap := 0;
    memory[g].sequence := 0;
    reference[g].bitmap := 0;
    reference[g].sequence := 0;
  endfor;
  undefine issue_stage;
  issue_stage.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  undefine update;
  update.loaded := false;
  update.fresh := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "settled tables equal sequential execution"
  (!issue_stage.valid & !read_stage.valid & !data_stage.valid & !update.fresh)
    -> forall g : group_t do memory[g] = reference[g] endforall;
