-- SIZES
const
  BANK_COUNT: 2;
  CREDIT_GRANT: 2;                        -- 8 in the design
  TABLE_SIZE: 4;                          -- BANK_COUNT * CREDIT_GRANT
  COLUMN_COUNT: 3;
  VALUE_COUNT: 4;
  WRITE_DELAY: 3;
  HOLD_WINDOW: 6;
  AGE_LIMIT: 9;

-- RULE SWITCHES
-- Each is true in the design. The negative runs clear one at a time.
const
  HOLD_FROM_REQUEST: true;
  CREDIT_AT_WRITE: true;
  CREDIT_RESET_FULL: true;
  BANK_RELEASES_FIRST: true;

type
  Bank: 0..BANK_COUNT-1;
  Row: 0..1;
  Column: 0..COLUMN_COUNT-1;
  Value: 0..VALUE_COUNT-1;
  Credit: 0..CREDIT_GRANT;
  Slot: 0..TABLE_SIZE-1;
  Count: 0..TABLE_SIZE;
  Age: 0..AGE_LIMIT;

  Phase: enum {
    RUNNING,
    BANK_IN_RESET,                        -- reset asserted, slice not yet in reset
    BOTH_IN_RESET,
    BANK_RELEASED,                        -- slice still in reset
    SLICE_RELEASED                        -- bank side still in reset
  };

  Stage: enum { REQUESTED, READ };

  Rmw: record
    column: Column;
    chained: boolean;
    stage: Stage;
    result: Value;
    age: Age;
  end;

  Read: record
    column: Column;
    age: Age;
  end;

var
  phase: Phase;

  -- slice side
  credit: array [Bank] of Credit;
  table: array [Slot] of Rmw;
  table_count: Count;
  last_column: Column;                    -- undefined once its write has left
  last_result: Value;                     -- undefined when no chained read can use it

  -- bank side
  pending: array [Slot] of Column;
  pending_count: Count;
  served: array [Slot] of Read;
  served_count: Count;
  hold: array [Column] of Count;
  open_row: array [Bank] of Row;
  memory: array [Column] of Value;
  credit_wire: array [Bank] of Credit;

-- COLUMNS
-- All three columns share one column index. Column 1 differs from column 0
-- in the bank only and column 2 in the row only.
function bank_of(c: Column): Bank;
begin
  if c = 1 then return 1; else return 0; endif;
end;

function row_of(c: Column): Row;
begin
  if c = 2 then return 1; else return 0; endif;
end;

-- PHASES
function slice_running(): boolean;
begin
  return phase = RUNNING | phase = BANK_IN_RESET | phase = SLICE_RELEASED;
end;

function bank_running(): boolean;
begin
  return phase = RUNNING | phase = BANK_RELEASED;
end;

-- SLICE RULES
function chained(c: Column): boolean;
begin
  return !isundefined(last_column) & last_column = c;
end;

function in_flight(c: Column): boolean;
begin
  for i: Slot do
    if i < table_count & table[i].column = c then return true; endif;
  end;
  return false;
end;

function blocked(c: Column): boolean;
begin
  return !chained(c) & in_flight(c);
end;

function oldest_requested(): Count;
begin
  for i: Slot do
    if i < table_count & table[i].stage = REQUESTED then return i; endif;
  end;
  return TABLE_SIZE;
end;

function write_due(): boolean;
begin
  return table_count > 0 & table[0].stage = READ & table[0].age = WRITE_DELAY;
end;

function outstanding(b: Bank): Count;
var n: Count;
begin
  n := 0;
  for i: Slot do
    if i < pending_count & bank_of(pending[i]) = b then n := n + 1; endif;
    if CREDIT_AT_WRITE & i < served_count & bank_of(served[i].column) = b then n := n + 1; endif;
  end;
  return n;
end;

-- IDLE FIELDS
-- Every field that no later step reads is undefined, so that states that
-- differ only in dead values are stored once.
procedure tidy();
var next: Count;
begin
  for i: Slot do
    if i >= table_count then undefine table[i]; endif;
    if i < table_count & table[i].stage = REQUESTED then
      undefine table[i].result;
      undefine table[i].age;
    endif;
    if i >= pending_count then undefine pending[i]; endif;
    if i >= served_count then undefine served[i]; endif;
  end;

  next := oldest_requested();
  if next < TABLE_SIZE then
    if !table[next].chained then undefine last_result; endif;
  elsif isundefined(last_column) then
    undefine last_result;
  endif;

  if !bank_running() then
    for b: Bank do undefine open_row[b]; end;
  endif;
end;

procedure reset_slice();
begin
  for b: Bank do
    if CREDIT_RESET_FULL then credit[b] := CREDIT_GRANT; else credit[b] := 0; endif;
  end;
  table_count := 0;
  undefine last_column;
  undefine last_result;
end;

procedure reset_bank();
begin
  pending_count := 0;
  served_count := 0;
  for c: Column do hold[c] := 0; end;
end;

-- BANK SIDE RECEIVE
procedure bank_take_request(c: Column);
begin
  if !bank_running() then
    if phase = SLICE_RELEASED then
      error "request reached a bank side that is still in reset";
    endif;
    return;
  endif;

  pending[pending_count] := c;
  pending_count := pending_count + 1;
  if HOLD_FROM_REQUEST then hold[c] := hold[c] + 1; endif;
end;

procedure bank_take_write(c: Column; data: Value);
begin
  if !bank_running() then
    if phase != BANK_IN_RESET then
      error "write reached a bank side in reset outside a reset entry";
    endif;
    return;
  endif;

  if served_count = 0 then error "write with no read awaiting one"; endif;
  assert served[0].column = c "write paired with another column's read";
  assert served[0].age <= HOLD_WINDOW "write arrived after the hold window";
  assert hold[c] > 0 "write to a column that is not held";
  assert data = (memory[c] + 1) % VALUE_COUNT "write lost an update";

  memory[c] := data;
  hold[c] := hold[c] - 1;
  for i: Slot do
    if i + 1 < served_count then served[i] := served[i + 1]; endif;
  end;
  served_count := served_count - 1;
  if CREDIT_AT_WRITE then
    credit_wire[bank_of(c)] := credit_wire[bank_of(c)] + 1;
  endif;
end;

-- START
startstate "power up"
begin
  phase := RUNNING;
  reset_slice();
  for b: Bank do
    credit[b] := CREDIT_GRANT;
    credit_wire[b] := 0;
  end;
  reset_bank();
  for c: Column do memory[c] := 0; end;
  tidy();
end;

-- REQUEST
ruleset c: Column do
  rule "request"
    slice_running() & credit[bank_of(c)] > 0 & !blocked(c)
  ==>
  begin
    if table_count = TABLE_SIZE then error "in-flight table overflow"; endif;
    if chained(c) then cover "chained request" true; endif;

    credit[bank_of(c)] := credit[bank_of(c)] - 1;
    table[table_count].column := c;
    table[table_count].chained := chained(c);
    table[table_count].stage := REQUESTED;
    table_count := table_count + 1;
    last_column := c;

    bank_take_request(c);
    tidy();
  end;
end;

-- READ DATA
-- The slice's port takes read data as it leaves the bank side, so a read
-- lands in both tables in one step.
rule "read data"
  bank_running() & pending_count > 0
==>
var c: Column;
    row_hit: boolean;
    next: Count;
    base: Value;
begin
  c := pending[0];
  row_hit := !isundefined(open_row[bank_of(c)]) & open_row[bank_of(c)] = row_of(c);
  if row_hit then cover "row hit" true; else cover "row miss" true; endif;
  open_row[bank_of(c)] := row_of(c);

  for i: Slot do
    if i + 1 < pending_count then pending[i] := pending[i + 1]; endif;
  end;
  pending_count := pending_count - 1;
  served[served_count].column := c;
  served[served_count].age := 0;
  served_count := served_count + 1;
  if !HOLD_FROM_REQUEST then hold[c] := hold[c] + 1; endif;
  if !CREDIT_AT_WRITE then
    credit_wire[bank_of(c)] := credit_wire[bank_of(c)] + 1;
  endif;

  if !slice_running() then error "read data reached a slice in reset"; endif;
  next := oldest_requested();
  if next = TABLE_SIZE then error "read data with no request awaiting it"; endif;
  assert table[next].column = c "read data out of request order";

  if table[next].chained then
    assert !isundefined(last_result) "chained read with no result to forward";
    if next = 0 then cover "chained read served after the previous write" true; endif;
    base := last_result;
  else
    base := memory[c];
  endif;
  table[next].result := (base + 1) % VALUE_COUNT;
  table[next].stage := READ;
  table[next].age := 0;
  last_result := table[next].result;
  tidy();
end;

-- WRITE DATA
rule "write data"
  slice_running() & write_due()
==>
var done: Rmw;
begin
  done := table[0];
  for i: Slot do
    if i + 1 < table_count then table[i] := table[i + 1]; endif;
  end;
  table_count := table_count - 1;
  if table_count = 0 then undefine last_column; endif;

  if !bank_running() then cover "write dropped in reset" true; endif;
  bank_take_write(done.column, done.result);
  tidy();
end;

-- CYCLE
-- Time only matters between read data and write data, so a cycle passes
-- only while a write is pending and none is due.
rule "cycle"
  !write_due() & exists i: Slot do i < table_count & table[i].stage = READ end
==>
begin
  for i: Slot do
    if i < table_count & table[i].stage = READ then
      table[i].age := table[i].age + 1;
    endif;
    if i < served_count then
      if served[i].age = HOLD_WINDOW then error "bank hold window expired"; endif;
      served[i].age := served[i].age + 1;
    endif;
  end;
  tidy();
end;

-- CREDIT RETURN
ruleset b: Bank do
  rule "credit"
    credit_wire[b] > 0
  ==>
  begin
    credit_wire[b] := credit_wire[b] - 1;
    if slice_running() then
      if credit[b] = CREDIT_GRANT then error "credit returned beyond the grant"; endif;
      credit[b] := credit[b] + 1;
    else
      cover "credit dropped in reset" true;
    endif;
    tidy();
  end;
end;

-- OUTSIDE WRITER
ruleset c: Column; v: Value do
  rule "outside write"
    bank_running() & hold[c] = 0 & memory[c] != v
  ==>
  begin
    if table_count > 0 then cover "outside write during traffic" true; endif;
    memory[c] := v;
    tidy();
  end;
end;

-- CORE RESET
rule "reset asserted"
  phase = RUNNING
==>
begin
  if table_count > 0 then cover "reset with RMWs in flight" true; endif;
  phase := BANK_IN_RESET;
  reset_bank();
  tidy();
end;

rule "slice enters reset"
  phase = BANK_IN_RESET
==>
begin
  phase := BOTH_IN_RESET;
  reset_slice();
  tidy();
end;

-- The specification's minimum reset length covers the credit wire, so no
-- credit is still travelling when the bank side leaves reset.
rule "bank side released"
  (phase = BOTH_IN_RESET | phase = SLICE_RELEASED)
  & forall b: Bank do credit_wire[b] = 0 end
==>
begin
  if phase = BOTH_IN_RESET then phase := BANK_RELEASED; else phase := RUNNING; endif;
  if !CREDIT_RESET_FULL then
    for b: Bank do credit_wire[b] := CREDIT_GRANT; end;
  endif;
  tidy();
end;

rule "slice released"
  phase = BANK_RELEASED | (!BANK_RELEASES_FIRST & phase = BOTH_IN_RESET)
==>
begin
  if phase = BANK_RELEASED then phase := RUNNING; else phase := SLICE_RELEASED; endif;
  tidy();
end;

-- PROPERTIES
invariant "credits conserved"
  phase = RUNNING ->
  forall b: Bank do credit[b] + credit_wire[b] + outstanding(b) = CREDIT_GRANT end;

invariant "both sides agree on outstanding reads"
  phase = RUNNING ->
  (pending_count + served_count = table_count
   & forall i: Slot do
       i < table_count ->
       (i < served_count -> table[i].stage = READ & table[i].column = served[i].column)
       & (i >= served_count -> table[i].stage = REQUESTED & table[i].column = pending[i - served_count])
     end);

invariant "held column has an RMW in flight"
  phase = RUNNING ->
  forall c: Column do hold[c] > 0 -> in_flight(c) end;

liveness "credits come home"
  phase = RUNNING & table_count = 0
  & forall b: Bank do credit[b] = CREDIT_GRANT end;
