-- SIZES
const
  BANK_COUNT: 2;
  COLUMN_COUNT: 2;                        -- column c is in bank c % BANK_COUNT
  WORD_COUNT: 2;
  VALUE_COUNT: 2;                         -- one-bit words
  OP_COUNT: 3;                            -- add, min, or
  BANK0_GRANT: 2;                         -- 8 in the design
  BANK1_GRANT: 1;
  TABLE_SIZE: 3;                          -- BANK0_GRANT + BANK1_GRANT
  READ_MIN: 1;                            -- request to read data at the ports
  READ_MAX: 2;
  WRITE_DELAY: 3;                         -- read data to write data at the ports
  HOLD_WINDOW: 6;
  CHAIN_LIMIT: 1;                         -- 8 in the design
  WAIT_BOUND: 8;

-- RULE SWITCHES
-- Each is true in the design. The negative runs clear one at a time.
const
  CHAIN_NEEDS_WRITE_PENDING: true;
  CHAIN_CHECKED_AT_PORT: true;
  CHAIN_LIMIT_ON: true;
  KEY_HAS_BANK_AND_ROW: true;

type
  Bank: 0..BANK_COUNT-1;
  Column: 0..COLUMN_COUNT-1;
  Word: 0..WORD_COUNT-1;
  Value: 0..VALUE_COUNT-1;
  Op: 0..OP_COUNT-1;
  Credit: 0..BANK0_GRANT;
  Slot: 0..TABLE_SIZE-1;
  Count: 0..TABLE_SIZE;
  Age: 0..READ_MAX+WRITE_DELAY+1;
  Wait: 0..WAIT_BOUND+1;
  Streak: 0..CHAIN_LIMIT;
  Grant: 0..BANK_COUNT;                   -- BANK_COUNT means no grant

  ColumnData: array [Word] of Value;

  Update: record
    column: Column;
    word: Word;
    op: Op;
  end;

  Stage: enum { WAIT_READ, PIPE };

  Rmw: record
    update: Update;
    chained: boolean;
    stage: Stage;
    age: Age;                             -- from the grant, then from read data
    data: ColumnData;                     -- read column, then the ALU result
  end;

var
  -- queue heads
  head_valid: array [Bank] of boolean;
  head: array [Bank] of Update;
  wait: array [Bank] of Wait;

  -- arbiter
  credit: array [Bank] of Credit;
  previous: Column;                       -- undefined once no head can chain with it
  streak: Streak;                         -- chained grants while another bank was eligible
  next_bank: Bank;                        -- round-robin pointer

  -- in-flight table and ALU
  table: array [Slot] of Rmw;
  table_count: Count;
  last_result: ColumnData;

  -- request port register
  request_valid: boolean;
  request: Column;

  -- bank side
  hold: array [Column] of Count;          -- requests taken and not yet written
  memory: array [Column] of ColumnData;

  -- arrival-order reference
  reference: array [Column] of ColumnData;

-- COLUMNS
-- Every model column shares one column index. Columns 0 and 1 differ in
-- the bank only.
function bank_of(c: Column): Bank;
begin
  return c % BANK_COUNT;
end;

function row_of(c: Column): 0..COLUMN_COUNT;
begin
  return c / BANK_COUNT;
end;

function grant_of(b: Bank): Credit;
begin
  if b = 0 then return BANK0_GRANT; else return BANK1_GRANT; endif;
end;

-- Bank 1 takes only adds to word 0, which is enough to interleave with
-- bank 0 and keeps the state count down.
function update_allowed(c: Column; w: Word; op: Op): boolean;
begin
  return bank_of(c) = 0 | (w = 0 & op = 0);
end;

function same_key(a: Column; b: Column): boolean;
begin
  if KEY_HAS_BANK_AND_ROW then
    return bank_of(a) = bank_of(b) & row_of(a) = row_of(b);
  else
    return true;                          -- column index alone
  endif;
end;

-- OPERATIONS
-- Add 1, min with the operand just below the top bit, or with the top bit.
-- Every pair of them differs in order from some value.
function apply(op: Op; v: Value): Value;
begin
  switch op
    case 0:
      return (v + 1) % VALUE_COUNT;
    case 1:
      if v < VALUE_COUNT / 2 - 1 then return v; else return VALUE_COUNT / 2 - 1; endif;
    else
      if v >= VALUE_COUNT / 2 then return v; else return v + VALUE_COUNT / 2; endif;
  endswitch;
end;

-- ARBITER TERMS
-- The request reaches the port a cycle after its grant. A chained request
-- must be at the port no later than the write it follows, so a head cannot
-- chain in the cycle in which that write is in the output register.
function previous_write_at_port(): boolean;
begin
  return table_count > 0
         & table[table_count - 1].stage = PIPE
         & table[table_count - 1].age = WRITE_DELAY;
end;

function chained(b: Bank): boolean;
begin
  return head_valid[b] & !isundefined(previous) & same_key(head[b].column, previous)
         & !(CHAIN_CHECKED_AT_PORT & previous_write_at_port());
end;

function blocked(b: Bank): boolean;
begin
  if chained(b) then return false; endif;
  for i: Slot do
    if i < table_count & same_key(table[i].update.column, head[b].column) then
      return true;
    endif;
  end;
  return false;
end;

function eligible(b: Bank): boolean;
begin
  return head_valid[b] & credit[b] > 0 & !blocked(b);
end;

function round_robin(skip: Grant): Grant;
var b: Bank;
begin
  for i: Bank do
    b := (next_bank + i) % BANK_COUNT;
    if b != skip & eligible(b) then return b; endif;
  end;
  return BANK_COUNT;
end;

function table_entries(c: Column): Count;
var n: Count;
begin
  n := 0;
  for i: Slot do
    if i < table_count & table[i].update.column = c then n := n + 1; endif;
  end;
  return n;
end;

function in_flight(b: Bank): Count;
var n: Count;
begin
  n := 0;
  for i: Slot do
    if i < table_count & bank_of(table[i].update.column) = b then n := n + 1; endif;
  end;
  return n;
end;

function pending(c: Column): boolean;
begin
  return table_entries(c) > 0 | (head_valid[bank_of(c)] & head[bank_of(c)].column = c);
end;

-- IDLE FIELDS
-- Every field that no later cycle reads is undefined, so that states that
-- differ only in dead values are stored once.
procedure tidy();
var next: Count;
begin
  for b: Bank do
    if !head_valid[b] then
      undefine head[b];
      wait[b] := 0;
    endif;
  end;

  for i: Slot do
    if i >= table_count then
      undefine table[i];
    elsif table[i].stage = WAIT_READ | (table[i].chained & table[i].age = 1) then
      undefine table[i].data;
    endif;
  end;

  -- The ALU result is live while the next RMW to reach the ALU is
  -- chained, or while a later grant can still chain with the last one.
  next := TABLE_SIZE;
  for i: Slot do
    if next = TABLE_SIZE & i < table_count
       & (table[i].stage = WAIT_READ | table[i].age = 1) then
      next := i;
    endif;
  end;
  if next < TABLE_SIZE then
    if !table[next].chained then undefine last_result; endif;
  elsif isundefined(previous) then
    undefine last_result;
  endif;

  if !request_valid then undefine request; endif;
  if isundefined(previous) then streak := 0; endif;
end;

-- START
startstate "reset"
begin
  for b: Bank do
    head_valid[b] := false;
    credit[b] := grant_of(b);
  end;
  undefine previous;
  request_valid := false;
  streak := 0;
  next_bank := 0;
  table_count := 0;
  undefine last_result;
  for c: Column do
    hold[c] := 0;
    for w: Word do
      memory[c][w] := 0;
      reference[c][w] := 0;
    end;
  end;
  tidy();
end;

-- ARRIVALS
-- Eviction from the fuse buffer fills an empty head between two cycles.
ruleset c: Column; w: Word; op: Op do
  rule "arrival"
    !head_valid[bank_of(c)] & update_allowed(c, w, op)
  ==>
  begin
    head_valid[bank_of(c)] := true;
    head[bank_of(c)].column := c;
    head[bank_of(c)].word := w;
    head[bank_of(c)].op := op;
    reference[c][w] := apply(op, reference[c][w]);
    tidy();
  end;
end;

-- OUTSIDE WRITER
-- Another agent writes a word of a column that the bank side does not hold
-- for us. Updates whose requests have not reached the bank side, the one
-- in the request register and the one in the queue head, are ordered after
-- it.
ruleset c: Column; w: Word; v: Value do
  rule "outside write"
    hold[c] = 0 & memory[c][w] != v
  ==>
  var b: Bank;
      newest: Update;
  begin
    b := bank_of(c);
    memory[c][w] := v;
    reference[c][w] := v;
    if request_valid then
      newest := table[table_count - 1].update;
      if newest.column = c & newest.word = w then
        reference[c][w] := apply(newest.op, reference[c][w]);
        cover "outside write ahead of a granted request" true;
      endif;
    endif;
    if head_valid[b] & head[b].column = c & head[b].word = w then
      reference[c][w] := apply(head[b].op, reference[c][w]);
    endif;
    if head_valid[b] & head[b].column = c then cover "outside write ahead of a waiting head" true; endif;
    tidy();
  end;
end;

-- CLOCK CYCLE
ruleset deliver: boolean do
  rule "cycle" true
  ==>
  var grant: Grant;
      chain_bank: Grant;
      others: boolean;
      grant_chained: boolean;
      done: Rmw;
      c: Column;
      r: Count;
  begin
    -- ARBITER
    chain_bank := BANK_COUNT;
    for b: Bank do
      if chain_bank = BANK_COUNT & chained(b) & eligible(b) then chain_bank := b; endif;
    end;
    grant_chained := false;
    if chain_bank < BANK_COUNT then
      others := round_robin(chain_bank) < BANK_COUNT;
      if CHAIN_LIMIT_ON & others & streak = CHAIN_LIMIT then
        grant := round_robin(chain_bank);
      else
        grant := chain_bank;
        grant_chained := true;
        if table_count > 0 then
          if table[table_count - 1].stage = PIPE & table[table_count - 1].age = WRITE_DELAY - 1 then
            cover "chained grant in the last cycle before the previous write" true;
          endif;
        endif;
        if CHAIN_LIMIT_ON & others & streak < CHAIN_LIMIT then streak := streak + 1; endif;
        cover "chained grant" true;
      endif;
    else
      grant := round_robin(BANK_COUNT);
    endif;
    if grant < BANK_COUNT & !grant_chained then streak := 0; endif;
    for b: Bank do
      if head_valid[b] & blocked(b) then cover "head blocked by an earlier RMW" true; endif;
    end;

    -- WRITE DATA
    if table_count > 0 & table[0].stage = PIPE & table[0].age = WRITE_DELAY then
      done := table[0];
      c := done.update.column;
      assert done.age <= HOLD_WINDOW "write left after the hold window";
      assert hold[c] > 0 "write to a column that is not held";
      for w: Word do
        if w = done.update.word then
          assert done.data[w] = apply(done.update.op, memory[c][w]) "write lost an update";
        else
          assert done.data[w] = memory[c][w] "write overwrote another word";
        endif;
      end;
      memory[c] := done.data;
      hold[c] := hold[c] - 1;
      credit[bank_of(c)] := credit[bank_of(c)] + 1;

      for i: Slot do
        if i + 1 < table_count then table[i] := table[i + 1]; endif;
      end;
      table_count := table_count - 1;
      if CHAIN_NEEDS_WRITE_PENDING & table_count = 0 then undefine previous; endif;
    endif;

    -- REQUEST
    -- A request and a write of one cycle reach the bank side together, and
    -- no outside write comes between them.
    if request_valid then
      hold[request] := hold[request] + 1;
      request_valid := false;
    endif;

    -- ALU
    -- A chained RMW takes the last result in place of its read data.
    for i: Slot do
      if i < table_count & table[i].stage = PIPE & table[i].age = 1 then
        if table[i].chained then
          assert !isundefined(last_result[0]) "chained RMW with no result to forward";
          table[i].data := last_result;
          cover "result forwarded" true;
          if i > 0 then
            if table[i - 1].age = 2 then cover "result forwarded back to back" true; endif;
          endif;
        endif;
        table[i].data[table[i].update.word] :=
          apply(table[i].update.op, table[i].data[table[i].update.word]);
        last_result := table[i].data;
      endif;
    end;

    -- READ DATA
    -- The bank returns read data in request order, one column a cycle.
    r := TABLE_SIZE;
    for i: Slot do
      if r = TABLE_SIZE & i < table_count & table[i].stage = WAIT_READ then r := i; endif;
    end;
    if r < TABLE_SIZE then
      if table[r].age >= READ_MIN + 1 & (deliver | table[r].age = READ_MAX + 1) then
        table[r].stage := PIPE;
        table[r].age := 0;
        table[r].data := memory[table[r].update.column];
      endif;
    endif;

    -- AGES
    for i: Slot do
      if i < table_count & (table[i].stage = PIPE | table[i].age < READ_MAX + 1) then
        table[i].age := table[i].age + 1;
      endif;
    end;

    -- GRANT
    if grant < BANK_COUNT then
      if table_count = TABLE_SIZE then error "in-flight table overflow"; endif;
      table[table_count].update := head[grant];
      table[table_count].chained := grant_chained;
      table[table_count].stage := WAIT_READ;
      table[table_count].age := 1;
      table_count := table_count + 1;
      credit[grant] := credit[grant] - 1;
      previous := head[grant].column;
      request_valid := true;
      request := head[grant].column;
      head_valid[grant] := false;
      next_bank := (grant + 1) % BANK_COUNT;
    endif;

    -- WAITING
    for b: Bank do
      if head_valid[b] then
        if wait[b] = WAIT_BOUND then error "bank head waited past the bound"; endif;
        wait[b] := wait[b] + 1;
      endif;
    end;

    tidy();
  end;
end;

-- PROPERTIES
invariant "memory follows arrival order"
  forall c: Column do
    !pending(c) -> forall w: Word do memory[c][w] = reference[c][w] end
  end;

invariant "table in issue and pipeline order"
  forall i: Slot do
    forall j: Slot do
      (i < j & j < table_count & table[j].stage = PIPE)
      -> (table[i].stage = PIPE & table[i].age > table[j].age)
    end
  end;

invariant "credits match the table"
  forall b: Bank do
    credit[b] + in_flight(b) = grant_of(b)
  end;

invariant "bank side holds every request it has taken"
  forall c: Column do
    hold[c] + (request_valid & request = c ? 1 : 0) = table_entries(c)
  end;
