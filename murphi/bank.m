-- Accumulator bank unit, cycle by cycle

const
  ADDRESSES : 2;
  ARRIVALS : 8;
  LARGEST_CONTRIBUTION : 2;
  LARGEST_SUM : ARRIVALS * LARGEST_CONTRIBUTION;

type
  address_t : 0..ADDRESSES - 1;
  contribution_t : 1..LARGEST_CONTRIBUTION;
  sum_t : 0..LARGEST_SUM;
  phase_t : enum { READ_CYCLE, WRITE_CYCLE };

  -- Fixed priority follows the declaration order.
  source_t : enum { NORTH, SOUTH, CROSS, LOCAL };

  request_t : record
    valid : boolean;
    address : address_t;
    contribution : contribution_t;
  end;

  read_data_t : record
    valid : boolean;
    address : address_t;
    contribution : contribution_t;
    data : sum_t;
  end;

  write_t : record
    valid : boolean;
    address : address_t;
    sum : sum_t;
  end;

var
  phase : phase_t;
  head : array [source_t] of request_t;
  arrivals_left : 0..ARRIVALS;

  address_register : request_t;
  read_slot : request_t;
  sram_output : sum_t;
  read_data : read_data_t;
  write_slot : write_t;
  memory : array [address_t] of sum_t;

  expected : array [address_t] of sum_t;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

function pipeline_empty() : boolean;
begin
  return !address_register.valid
       & !read_slot.valid
       & !read_data.valid
       & !write_slot.valid;
end;

function drained() : boolean;
begin
  return arrivals_left = 0
       & pipeline_empty()
       & forall s : source_t do !head[s].valid end;
end;

-- Reset state

startstate "prediction start"
begin
  phase := READ_CYCLE;
  for s : source_t do
    clear_request(head[s]);
  end;
  arrivals_left := ARRIVALS;
  clear_request(address_register);
  clear_request(read_slot);
  undefine sram_output;
  undefine read_data;
  read_data.valid := false;
  undefine write_slot;
  write_slot.valid := false;
  for a : address_t do
    memory[a] := 0;
    expected[a] := 0;
  end;
end;

-- Arrivals

-- A request can appear at a source in any cycle. A fragment in the receive
-- input register and one at the head of the receive queue look the same to
-- the arbiter, so one head per source covers the bypass too.
ruleset s : source_t; a : address_t; c : contribution_t do
  rule "arrive"
    !head[s].valid & arrivals_left > 0
  ==>
  begin
    head[s].valid := true;
    head[s].address := a;
    head[s].contribution := c;
    arrivals_left := arrivals_left - 1;
  end;
end;

-- Clock edge

-- The local cell also needs its other target banks, so it can lose a free
-- slot here. Other banks are not modelled and may be busy in any cycle.
ruleset other_banks_free : boolean do
  rule "clock"
    true
  ==>
  var winner : source_t;
  var found : boolean;
  begin
    if phase = READ_CYCLE then

      -- Read the SRAM at the address register
      if address_register.valid then
        sram_output := memory[address_register.address];
      else
        undefine sram_output;
      end;
      read_slot := address_register;
      clear_request(address_register);

      -- Form the sum from the registered read data
      if read_data.valid then
        write_slot.valid := true;
        write_slot.address := read_data.address;
        write_slot.sum := read_data.data + read_data.contribution;
      end;
      undefine read_data;
      read_data.valid := false;

      phase := WRITE_CYCLE;

    else

      -- Register the read data, forwarding the write in flight
      if read_slot.valid then
        read_data.valid := true;
        read_data.address := read_slot.address;
        read_data.contribution := read_slot.contribution;
        if write_slot.valid & write_slot.address = read_slot.address then
          read_data.data := write_slot.sum;
        else
          read_data.data := sram_output;
        end;
      end;
      clear_request(read_slot);
      undefine sram_output;

      -- Write the sum
      if write_slot.valid then
        memory[write_slot.address] := write_slot.sum;
      end;
      undefine write_slot;
      write_slot.valid := false;

      -- Arbitrate for the next read cycle
      found := false;
      for s : source_t do
        if !found & head[s].valid & (s != LOCAL | other_banks_free) then
          winner := s;
          found := true;
        end;
      end;
      if found then
        address_register := head[winner];
        expected[head[winner].address] := expected[head[winner].address] + head[winner].contribution;
        clear_request(head[winner]);
      end;

      phase := READ_CYCLE;

    end;
  end;
end;

-- Properties

invariant "every contribution added exactly once"
  pipeline_empty() ->
    forall a : address_t do memory[a] = expected[a] end;

liveness "every request drains"
  drained();
