-- One path index shared by the migrating connection C1 and a second
-- connection C2. The block is reduced to its entry and the token of that path,
-- and handles one request at a time in the order the network delivers them.
-- Versions are left out here because they only decide same-cycle races, which
-- the pipeline model covers. One receive packet adds one unit of credit.

const
  CHANNEL_SIZE : 3;                -- packets in flight towards the block
  CREDIT_LIMIT : 3;                -- saturation point of the credit

type
  Address : enum { A1, A2, A3, B };
  Connection : enum { C1, C2 };
  PathState : enum { FREE, BOUND, PENDING, CHALLENGED, VALIDATED };
  Token : scalarset(CHANNEL_SIZE + 3);       -- enough for every token that can be live at once
  Age : 0..3;                      -- current epoch minus entry epoch, mod 4
  Credit : 0..CREDIT_LIMIT;
  Length : 1..2;
  Count : 0..CHANNEL_SIZE;

  Entry : record
    state : PathState;
    connection : Connection;
    address : Address;
    age : Age;
    credit : Credit;
    token : Token;
  end;

var
  entry : Entry;

  -- CLIENT OF C1
  client_address : Address;        -- moves A1, A2, A3 and never back
  client_answer : Token;           -- challenge received, response not yet sent

  -- NETWORK
  plain_in_flight : array [Address] of Count;
  response_in_flight : array [Address] of array [Token] of Count;
  challenge_valid : boolean;
  challenge_address : Address;
  challenge_token : Token;

  -- HISTORY FOR THE CHECKS
  received_at : array [Token] of Address;    -- where the client got each token
  seen_since_tick : boolean;                 -- a C1 packet reached the block this epoch period

-- FUNCTIONS

function ConnectionOf(source : Address) : Connection;
begin
  if source = B then
    return C2;
  end;
  return C1;
end;

function InFlight() : 0..(2 * CHANNEL_SIZE);
var
  total : 0..(2 * CHANNEL_SIZE);
begin
  total := 0;
  for a : Address do
    total := total + plain_in_flight[a];
    for t : Token do
      total := total + response_in_flight[a][t];
    end;
  end;
  return total;
end;

function Fresh() : boolean;
begin
  return entry.state != FREE & entry.age <= 1;
end;

function IsOpen() : boolean;
begin
  return entry.state = PENDING | entry.state = CHALLENGED;
end;

function IsSettled() : boolean;
begin
  return entry.state = BOUND | entry.state = VALIDATED;
end;

function TokenLive(t : Token) : boolean;
begin
  if entry.state = CHALLENGED & entry.token = t then
    return true;
  end;
  if !isundefined(client_answer) & client_answer = t then
    return true;
  end;
  if challenge_valid & challenge_token = t then
    return true;
  end;
  for a : Address do
    if response_in_flight[a][t] > 0 then
      return true;
    end;
  end;
  return false;
end;

-- Idle fields are undefined so that states differing only in them merge.
procedure Tidy();
begin
  if entry.state = FREE then
    undefine entry;
    entry.state := FREE;
  end;
  if entry.state != CHALLENGED then
    undefine entry.token;
  end;
  if !IsOpen() then
    undefine entry.credit;
  end;
  if !challenge_valid then
    undefine challenge_address;
    undefine challenge_token;
  end;
  for t : Token do
    if !TokenLive(t) then
      undefine received_at[t];
    end;
  end;
end;

procedure Commit();
begin
  entry.age := 0;
end;

procedure Open(source : Address);
begin
  entry.state := PENDING;
  entry.address := source;
  entry.credit := 1;
  Commit();
end;

-- RECEIVE RULES R1 TO R7

procedure Receive(source : Address; response : boolean; data : Token);
var
  connection : Connection;
  fresh : boolean;
  same_connection : boolean;
  same_address : boolean;
  rule_1 : boolean;
  rule_2 : boolean;
  rule_3 : boolean;
  rule_4 : boolean;
  rule_5 : boolean;
  rule_6 : boolean;
  rule_7 : boolean;
  matches : 0..7;
  in_progress : boolean;
  straggler : boolean;
  validated_before : boolean;
begin
  connection := ConnectionOf(source);
  fresh := Fresh();
  same_connection := entry.state != FREE & entry.connection = connection;
  same_address := same_connection & entry.address = source;

  rule_1 := entry.state = FREE | (entry.connection != connection & !fresh);
  rule_2 := entry.state != FREE & entry.connection != connection & fresh;
  rule_3 := same_address & IsSettled();
  rule_4 := same_address & IsOpen();
  rule_5 := same_connection & !same_address & IsSettled();
  rule_6 := same_connection & !same_address & IsOpen() & fresh;
  rule_7 := same_connection & !same_address & IsOpen() & !fresh;

  matches := 0;
  if rule_1 then matches := matches + 1; end;
  if rule_2 then matches := matches + 1; end;
  if rule_3 then matches := matches + 1; end;
  if rule_4 then matches := matches + 1; end;
  if rule_5 then matches := matches + 1; end;
  if rule_6 then matches := matches + 1; end;
  if rule_7 then matches := matches + 1; end;
  assert matches <= 1 "two receive rules apply to one packet";

  in_progress := IsOpen() & entry.connection = C1 & entry.address = client_address & fresh;
  validated_before := entry.state = VALIDATED & entry.connection = C1 & entry.address = client_address & fresh;
  straggler := source != B & source != client_address;

  if rule_1 then
    entry.state := BOUND;
    entry.connection := connection;
    entry.address := source;
    Commit();
    cover "R1 installs" true;

  elsif rule_2 then
    cover "R2 untracked" true;

  elsif rule_3 then
    if entry.age != 0 then
      Commit();
    end;
    cover "R3 refresh" true;

  elsif rule_4 then
    if entry.credit < CREDIT_LIMIT then
      entry.credit := entry.credit + 1;
    end;
    if response & entry.state = CHALLENGED & data = entry.token then
      assert received_at[data] = entry.address "validated by a token that the client never got at this address";
      entry.state := VALIDATED;
      cover "R4 validates" true;
    end;
    Commit();

  elsif rule_5 then
    Open(source);
    cover "R5 opens" true;
    cover straggler & validated_before "straggler reopens the old address of a validated path";

  elsif rule_6 then
    cover "R6 other address" true;

  elsif rule_7 then
    Open(source);
    cover "R7 reopens a stale path" true;
    cover straggler "straggler reopens a stale path";

  else
    error "no receive rule for this packet";
  end;

  if in_progress & straggler then
    assert (entry.state = PENDING | entry.state = CHALLENGED) & entry.address = client_address
      "straggler wiped a validation in progress";
  end;

  if connection = C1 then
    seen_since_tick := true;
  end;
end;

-- TRANSMIT RULES

procedure Transmit(length : Length; challenge : boolean; token : Token);
begin
  if IsOpen() then
    if entry.credit >= length then
      entry.credit := entry.credit - length;
      if challenge then
        entry.state := CHALLENGED;
        entry.token := token;
        if !challenge_valid then
          challenge_valid := true;
          challenge_address := entry.address;
          challenge_token := token;
        end;
      end;
    else
      cover "transmit denied" true;
    end;
  end;
end;

-- START

startstate
begin
  undefine entry;
  entry.state := FREE;
  client_address := A1;
  undefine client_answer;
  for a : Address do
    plain_in_flight[a] := 0;
    for t : Token do
      response_in_flight[a][t] := 0;
    end;
  end;
  challenge_valid := false;
  undefine challenge_address;
  undefine challenge_token;
  undefine received_at;
  seen_since_tick := false;
end;

-- CLIENTS

rule "client sends"
  InFlight() < CHANNEL_SIZE
==>
begin
  plain_in_flight[client_address] := plain_in_flight[client_address] + 1;
end;

rule "client moves"
  client_address != A3
==>
begin
  if client_address = A1 then
    client_address := A2;
  else
    client_address := A3;
  end;
end;

rule "client answers"
  !isundefined(client_answer) & InFlight() < CHANNEL_SIZE
==>
begin
  response_in_flight[client_address][client_answer] := response_in_flight[client_address][client_answer] + 1;
  undefine client_answer;
  Tidy();
end;

rule "challenge arrives"
  challenge_valid
==>
begin
  if challenge_address = client_address then
    client_answer := challenge_token;
    received_at[challenge_token] := client_address;
  end;
  challenge_valid := false;
  Tidy();
end;

rule "challenge lost"
  challenge_valid
==>
begin
  challenge_valid := false;
  Tidy();
end;

rule "other connection sends"
  InFlight() < CHANNEL_SIZE
==>
begin
  plain_in_flight[B] := plain_in_flight[B] + 1;
end;

-- NETWORK TO THE BLOCK

ruleset source : Address do
  rule "plain packet arrives"
    plain_in_flight[source] > 0
  ==>
  var
    none : Token;
  begin
    undefine none;
    plain_in_flight[source] := plain_in_flight[source] - 1;
    Receive(source, false, none);
    Tidy();
  end;

  rule "plain packet lost"
    plain_in_flight[source] > 0
  ==>
  begin
    plain_in_flight[source] := plain_in_flight[source] - 1;
  end;
end;

ruleset source : Address; t : Token do
  rule "response arrives"
    response_in_flight[source][t] > 0
  ==>
  begin
    response_in_flight[source][t] := response_in_flight[source][t] - 1;
    Receive(source, true, t);
    Tidy();
  end;

  rule "response lost"
    response_in_flight[source][t] > 0
  ==>
  begin
    response_in_flight[source][t] := response_in_flight[source][t] - 1;
    Tidy();
  end;
end;

-- EGRESS

ruleset length : Length do
  rule "transmit"
    true
  ==>
  var
    none : Token;
  begin
    undefine none;
    Transmit(length, false, none);
    Tidy();
  end;
end;

-- A challenge takes a token value that nothing in flight still carries,
-- standing for the 64-bit random data of the real challenge.
ruleset length : Length; t : Token do
  rule "transmit with challenge"
    !TokenLive(t)
  ==>
  begin
    Transmit(length, true, t);
    Tidy();
  end;
end;

-- EPOCH

-- The epoch only advances after the block has seen a packet of C1, so C1 is
-- an active connection. Without this the checker could let every entry age
-- out and the liveness checks below would say nothing.
rule "epoch advances"
  seen_since_tick
==>
begin
  if entry.state != FREE then
    entry.age := (entry.age + 1) % 4;
  end;
  seen_since_tick := false;
end;

-- CHECKS

invariant "challenged entry holds a token"
  entry.state = CHALLENGED -> !isundefined(entry.token);

invariant "client answer has a recorded address"
  !isundefined(client_answer) -> !isundefined(received_at[client_answer]);

liveness "client address becomes tracked"
  entry.state = FREE | entry.connection != C1 | entry.address = client_address;

liveness "client address can be validated"
  entry.state = FREE | entry.connection != C1 | client_address = A1
  | (entry.address = client_address & (entry.state = VALIDATED | entry.state = BOUND));
