-- variant 0 is the design; 1 issue counted against requests in flight instead of free slots,
-- 2 pair grant removed, 3 bank read not stalled behind a held response register (not reached at this size),
-- 4 local read granted while a halo word waits in the bank read output
const
  VARIANT: 0;
  NP: 3;
  NSLOT: 2;
  NREQ: 3;
  SKID: 2;
  QDEPTH: 2;
  SELF: 0;
  NCLIENT: 2;
  SERVER_REQ: 0;

type
  part: 0..NP-1;
  choice: 0..NP-1+SELF;
  grant: 0..NP;
  slot: 0..NSLOT-1;
  count: 0..NREQ;
  seqn: 0..NREQ;
  row: 0..1;

  request: record
    v: boolean;
    src: part;
    dst: part;
    tag: slot;
    seq: seqn;
  end;

  word: record
    v: boolean;
    src: part;
    dst: part;
    tag: slot;
    last: boolean;
    seq: seqn;
  end;

  request_fifo: record
    n: 0..SKID;
    e: array [0..SKID-1] of request;
  end;

  queue: record
    n: 0..QDEPTH;
    e: array [0..QDEPTH-1] of request;
    next_row: row;
  end;

  word_fifo: record
    n: 0..SKID;
    e: array [0..SKID-1] of word;
  end;

  slot_entry: record
    st: enum {Free, Wait, Half, Full};
    srv: part;
    seq: seqn;
  end;

  output_lock: record
    held: boolean;
    src: part;
  end;

var
  phase: array [part] of enum {Compute, Writing, Done};
  next_update: boolean;
  issued: array [part] of count;
  taken: array [part] of count;
  gap: array [part] of boolean;
  rob: array [part] of array [slot] of slot_entry;
  head: array [part] of slot;
  tail: array [part] of slot;
  req_port: array [part] of request;
  req_in: array [part] of request_fifo;
  req_out: array [part] of request;
  req_last: array [part] of part;
  server_queue: array [part] of queue;
  bank_out: array [part] of word;
  rsp_port: array [part] of word;
  rsp_in: array [part] of word_fifo;
  rsp_out: array [part] of word;
  rsp_last: array [part] of part;
  lock: array [part] of output_lock;
  client_port: array [part] of word;

-- fifo helpers
procedure pop_request(var f: request_fifo);
begin
  for i: 0..SKID-2 do
    f.e[i] := f.e[i+1];
  end;
  undefine f.e[SKID-1];
  f.n := f.n - 1;
end;

procedure push_request(var f: request_fifo; r: request);
begin
  f.e[f.n] := r;
  f.n := f.n + 1;
end;

procedure pop_queue(var q: queue);
begin
  for i: 0..QDEPTH-2 do
    q.e[i] := q.e[i+1];
  end;
  undefine q.e[QDEPTH-1];
  q.n := q.n - 1;
end;

procedure pop_word(var f: word_fifo);
begin
  for i: 0..SKID-2 do
    f.e[i] := f.e[i+1];
  end;
  undefine f.e[SKID-1];
  f.n := f.n - 1;
end;

procedure push_word(var f: word_fifo; w: word);
begin
  f.e[f.n] := w;
  f.n := f.n + 1;
end;

procedure clear_request(var r: request);
begin
  undefine r;
  r.v := false;
end;

procedure clear_word(var w: word);
begin
  undefine w;
  w.v := false;
end;

-- handshakes, all from registered state
function req_port_moves(p: part): boolean;
begin
  return req_port[p].v & req_in[p].n < SKID;
end;

function req_out_moves(o: part): boolean;
begin
  return req_out[o].v & server_queue[o].n < QDEPTH;
end;

function rsp_port_moves(s: part): boolean;
begin
  return rsp_port[s].v & rsp_in[s].n < SKID;
end;

function rsp_port_free(s: part): boolean;
begin
  return !rsp_port[s].v | rsp_port_moves(s);
end;

function bank_out_moves(s: part): boolean;
begin
  return bank_out[s].v & rsp_port_free(s);
end;

function bank_read(s: part): boolean;
begin
  if server_queue[s].n = 0 then
    return false;
  end;
  if VARIANT = 3 then
    return true;
  end;
  return !bank_out[s].v | bank_out_moves(s);
end;

-- a local read matters only when it would overwrite a waiting halo word
function local_read_hits(s: part): boolean;
begin
  return VARIANT = 4 & bank_out[s].v & !bank_out_moves(s) & !bank_read(s);
end;

function in_network(p: part): 0..NSLOT;
var n: 0..NSLOT;
begin
  n := 0;
  for s: slot do
    if rob[p][s].st = Wait | rob[p][s].st = Half then
      n := n + 1;
    end;
  end;
  return n;
end;

-- partitions from NCLIENT up make SERVER_REQ requests a group
function quota(p: part): count;
begin
  if p < NCLIENT then
    return NREQ;
  end;
  return SERVER_REQ;
end;

function can_issue(p: part): boolean;
begin
  if phase[p] != Compute | issued[p] = quota(p) | gap[p] then
    return false;
  end;
  if req_port[p].v & !req_port_moves(p) then
    return false;
  end;
  if VARIANT = 1 then
    return in_network(p) < NSLOT;
  end;
  return rob[p][tail[p]].st = Free;
end;

function all_done(): boolean;
begin
  return forall p: part do phase[p] = Done end;
end;

-- choice 0 is no request, k names partition p+k (p+k-1 when a partition may ask itself)
function destination(p: part; c: choice): part;
begin
  return (p + c - SELF) % NP;
end;

function valid_choice(p: part; c: choice; hold: boolean): boolean;
begin
  if c != 0 & !can_issue(p) then
    return false;
  end;
  if hold & rob[p][head[p]].st != Full then
    return false;
  end;
  return true;
end;

-- round-robin grant, starting after the last granted input
function request_grant(o: part): grant;
var i: part;
begin
  i := req_last[o];
  for k: 1..NP do
    i := (i + 1) % NP;
    if req_in[i].n > 0 then
      if req_in[i].e[0].dst = o then
        return i;
      end;
    end;
  end;
  return NP;
end;

function response_grant(o: part): grant;
var i: part;
begin
  if lock[o].held & VARIANT != 2 then
    i := lock[o].src;
    if rsp_in[i].n > 0 then
      return i;
    end;
    return NP;
  end;
  i := rsp_last[o];
  for k: 1..NP do
    i := (i + 1) % NP;
    if rsp_in[i].n > 0 then
      if rsp_in[i].e[0].dst = o then
        return i;
      end;
    end;
  end;
  return NP;
end;

function nothing_in_flight(): boolean;
begin
  return forall p: part do
    !req_port[p].v & req_in[p].n = 0 & !req_out[p].v & server_queue[p].n = 0
    & !bank_out[p].v & !rsp_port[p].v & rsp_in[p].n = 0 & !rsp_out[p].v
    & !lock[p].held & !client_port[p].v
    & forall s: slot do rob[p][s].st = Free end
  end;
end;

startstate "reset"
begin
  next_update := false;
  for p: part do
    phase[p] := Done;
    issued[p] := 0;
    taken[p] := 0;
    gap[p] := false;
    for s: slot do
      undefine rob[p][s];
      rob[p][s].st := Free;
    end;
    head[p] := 0;
    tail[p] := 0;
    clear_request(req_port[p]);
    undefine req_in[p];
    req_in[p].n := 0;
    clear_request(req_out[p]);
    req_last[p] := NP - 1;
    undefine server_queue[p];
    server_queue[p].n := 0;
    server_queue[p].next_row := 0;
    clear_word(bank_out[p]);
    clear_word(rsp_port[p]);
    undefine rsp_in[p];
    rsp_in[p].n := 0;
    clear_word(rsp_out[p]);
    rsp_last[p] := NP - 1;
    undefine lock[p];
    lock[p].held := false;
    clear_word(client_port[p]);
  end;
end;

-- one core_clk cycle; the choices are the engines' request and response handshakes
-- and local reads at the banks
ruleset c0: choice; c1: choice; c2: choice;
        h0: boolean; h1: boolean; h2: boolean;
        local: boolean do
  rule "cycle"
    valid_choice(0, c0, h0) & valid_choice(1, c1, h1) & valid_choice(2, c2, h2)
    & (!local | exists s: part do local_read_hits(s) end)
  ==>
  var want: array [part] of choice;
  var hold: array [part] of boolean;
  var issue: array [part] of boolean;
  var port_moves: array [part] of boolean;
  var out_moves: array [part] of boolean;
  var out_load: array [part] of boolean;
  var req_grant: array [part] of grant;
  var req_popped: array [part] of boolean;
  var read: array [part] of boolean;
  var rsp_moves: array [part] of boolean;
  var rsp_free: array [part] of boolean;
  var bank_moves: array [part] of boolean;
  var steal: array [part] of boolean;
  var rsp_grant: array [part] of grant;
  var rsp_popped: array [part] of boolean;
  var start: boolean;
  var w: word;
  var r: request;
  var e: slot_entry;
  begin
    want[0] := c0;
    want[1] := c1;
    want[2] := c2;
    hold[0] := h0;
    hold[1] := h1;
    hold[2] := h2;
    start := all_done();

    -- decisions from the state at the clock edge
    for p: part do
      issue[p] := want[p] != 0;
      port_moves[p] := req_port_moves(p);
      out_moves[p] := req_out_moves(p);
      out_load[p] := !req_out[p].v | out_moves[p];
      req_grant[p] := NP;
      if out_load[p] then
        req_grant[p] := request_grant(p);
      end;
      req_popped[p] := false;
      read[p] := bank_read(p);
      rsp_moves[p] := rsp_port_moves(p);
      rsp_free[p] := rsp_port_free(p);
      bank_moves[p] := bank_out_moves(p);
      steal[p] := local & local_read_hits(p);
      rsp_grant[p] := response_grant(p);
      rsp_popped[p] := false;
    end;
    for o: part do
      if req_grant[o] != NP then
        req_popped[req_grant[o]] := true;
      end;
      if rsp_grant[o] != NP then
        rsp_popped[rsp_grant[o]] := true;
      end;
    end;

    -- client port into the reorder buffer
    for p: part do
      w := client_port[p];
      if w.v then
        if w.dst != p then
          error "response word at the wrong requester";
        end;
        if phase[p] != Compute then
          error "response at a client that is not computing";
        end;
        e := rob[p][w.tag];
        if !w.last then
          if exists s: slot do rob[p][s].st = Half end then
            error "word 0 while word 1 of another link is expected";
          end;
          if e.st != Wait then
            error "word 0 for a slot that waits for none";
          end;
        else
          if e.st != Half then
            error "word 1 without its word 0";
          end;
        end;
        if e.srv != w.src | e.seq != w.seq then
          error "response carries another request's link";
        end;
        if w.last then
          rob[p][w.tag].st := Full;
        else
          rob[p][w.tag].st := Half;
        end;
      end;
    end;

    -- engine takes responses in request order
    for p: part do
      if !hold[p] & rob[p][head[p]].st = Full then
        if rob[p][head[p]].seq != taken[p] then
          error "response delivered out of request order";
        end;
        undefine rob[p][head[p]];
        rob[p][head[p]].st := Free;
        head[p] := (head[p] + 1) % NSLOT;
        taken[p] := taken[p] + 1;
      end;
    end;

    -- crossbar response output to the client port, which always accepts
    for o: part do
      client_port[o] := rsp_out[o];
      if rsp_grant[o] = NP then
        clear_word(rsp_out[o]);
      else
        w := rsp_in[rsp_grant[o]].e[0];
        rsp_out[o] := w;
        rsp_last[o] := rsp_grant[o];
        if w.last then
          undefine lock[o];
          lock[o].held := false;
        else
          lock[o].held := true;
          lock[o].src := rsp_grant[o];
        end;
      end;
    end;

    -- server response register into the crossbar input skid
    for s: part do
      if rsp_popped[s] then
        pop_word(rsp_in[s]);
      end;
      if rsp_moves[s] then
        push_word(rsp_in[s], rsp_port[s]);
      end;
      if rsp_free[s] then
        if bank_out[s].v then
          rsp_port[s] := bank_out[s];
        else
          clear_word(rsp_port[s]);
        end;
      end;
    end;

    -- bank read, halo before local reads
    for s: part do
      if read[s] then
        if phase[s] = Writing then
          error "halo bank read in an update group";
        end;
        r := server_queue[s].e[0];
        bank_out[s].v := true;
        bank_out[s].src := s;
        bank_out[s].dst := r.src;
        bank_out[s].tag := r.tag;
        bank_out[s].seq := r.seq;
        bank_out[s].last := server_queue[s].next_row = 1;
        if server_queue[s].next_row = 1 then
          server_queue[s].next_row := 0;
          pop_queue(server_queue[s]);
        else
          server_queue[s].next_row := 1;
        end;
      elsif steal[s] then
        bank_out[s].seq := NREQ;
      elsif bank_moves[s] then
        clear_word(bank_out[s]);
      end;
    end;

    -- crossbar request output into the server queue
    for o: part do
      if out_moves[o] then
        if phase[o] = Writing then
          error "request reaches a partition in an update group";
        end;
        server_queue[o].e[server_queue[o].n] := req_out[o];
        server_queue[o].n := server_queue[o].n + 1;
      end;
      if out_load[o] then
        if req_grant[o] = NP then
          clear_request(req_out[o]);
        else
          req_out[o] := req_in[req_grant[o]].e[0];
          req_last[o] := req_grant[o];
        end;
      end;
    end;

    -- requester port register into the crossbar input skid
    for p: part do
      if req_popped[p] then
        pop_request(req_in[p]);
      end;
      if port_moves[p] then
        push_request(req_in[p], req_port[p]);
      end;
      if issue[p] then
        req_port[p].v := true;
        req_port[p].src := p;
        req_port[p].dst := destination(p, want[p]);
        req_port[p].tag := tail[p];
        req_port[p].seq := issued[p];
        rob[p][tail[p]].st := Wait;
        rob[p][tail[p]].srv := destination(p, want[p]);
        rob[p][tail[p]].seq := issued[p];
        tail[p] := (tail[p] + 1) % NSLOT;
        issued[p] := issued[p] + 1;
      elsif port_moves[p] then
        clear_request(req_port[p]);
      end;
      gap[p] := issue[p];
    end;

    -- group done, sequencer barrier
    for p: part do
      if phase[p] = Compute & issued[p] = quota(p) & taken[p] = quota(p) then
        phase[p] := Done;
      elsif phase[p] = Writing then
        phase[p] := Done;
      end;
    end;
    if start then
      for p: part do
        issued[p] := 0;
        taken[p] := 0;
        if next_update then
          phase[p] := Writing;
        else
          phase[p] := Compute;
        end;
      end;
      next_update := !next_update;
    end;
  end;
end;

invariant "barrier: nothing in flight when every partition is done"
  all_done() -> nothing_in_flight();

liveness "every group can complete"
  all_done();
