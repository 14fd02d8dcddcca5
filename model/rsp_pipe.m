-- Core context pipeline, cycle by cycle

const
  NUM_QPS: 3;
  NUM_BANKS: 2;
  NUM_SHADOW: 2;
  VERSIONS: 2;
  WORDS: 2;
  FIFO_DEPTH: 8;
  HALT_CYCLES: 10;

  -- Rule switches, all on for the design as specified
  CAPTURE: true;
  SHADOW_CAPTURE: true;
  SHADOW_HISTORY: 2;
  SHADOW_SKIP: true;

  -- Traffic: 0 is free traffic, 1 is the QP 0, 1, 2, 3, 0 run, 2 is two fetch-adds on QP 0.
  -- Data values are kept modulo 2, so a read that misses one update is seen.
  SCENARIO: 0;
  ADD_DISTANCE: 3;
  DUPLICATES: false;
  REGISTER_OPS: false;
  REGISTER_BUDGET: 1;
  RESETS: false;
  ALWAYS_POP: true;

type
  qp_t: 0..NUM_QPS-1;
  bank_t: 0..NUM_BANKS-1;
  index_t: 0..NUM_SHADOW-1;
  version_t: 0..VERSIONS-1;
  word_t: 0..WORDS-1;
  count_t: 0..FIFO_DEPTH;
  halt_t: 0..HALT_CYCLES;
  tick_t: 0..15;
  arrival_t: 0..3*NUM_QPS;
  register_t: 0..NUM_QPS*NUM_SHADOW+NUM_SHADOW;

  kind_t: enum { REQUEST, FETCH_ADD, FETCH_ADD_DUP, CTX_LOAD, SHD_LOAD };

  shadow_t: record
    target: word_t;
    saved: word_t;
  end;

  -- Data fields (version, shadow) are kept only for the watched QP and shadow
  -- index, and are undefined elsewhere. The context fields hold the read data
  -- in C2 and the new context from C3 on; the shadow field holds the read data
  -- in C4 and the result from C5 on.
  op_t: record
    valid: boolean;
    kind: kind_t;
    qp: qp_t;
    ctx_read: boolean;
    version: version_t;
    index: index_t;
    load: index_t;
    shadow_index: index_t;
    shadow_read: boolean;
    shadow: shadow_t;
  end;

  posted_t: record
    valid: boolean;
    qp: qp_t;
    version: version_t;
    index: index_t;
  end;

  shadow_posted_t: record
    valid: boolean;
    index: index_t;
    data: shadow_t;
  end;

var
  watch_qp: qp_t;
  watch_index: index_t;

  -- macros and posted-write registers
  ctx_version: array [qp_t] of version_t;
  ctx_index: array [qp_t] of index_t;
  ctx_posted: array [bank_t] of posted_t;
  shadow_ram: array [index_t] of shadow_t;
  shadow_posted: shadow_posted_t;

  -- pipeline registers C2 to C6, and shadow results written back one and two cycles ago
  stage: array [2..6] of op_t;
  history: array [7..8] of shadow_posted_t;

  -- request FIFO output register and pending register-port operation
  head: op_t;
  register_op: op_t;

  fifo_count: count_t;
  register_ops_left: 0..REGISTER_BUDGET;
  halt: halt_t;
  tick: tick_t;

  -- sequential reference, updated in pipeline order
  ref_version: version_t;
  ref_index: array [qp_t] of index_t;
  ref_shadow: shadow_t;

function bank_of(q: qp_t): bank_t;
begin
  return q % NUM_BANKS;
end;

function is_request(k: kind_t): boolean;
begin
  return k = REQUEST | k = FETCH_ADD | k = FETCH_ADD_DUP;
end;

function is_context_op(k: kind_t): boolean;
begin
  return k != SHD_LOAD;
end;

function is_shadow_op(k: kind_t): boolean;
begin
  return k = FETCH_ADD | k = FETCH_ADD_DUP | k = SHD_LOAD;
end;

function is_atomic(k: kind_t): boolean;
begin
  return k = FETCH_ADD | k = FETCH_ADD_DUP;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_posted(var p: shadow_posted_t);
begin
  undefine p;
  p.valid := false;
end;

-- Decode an arrival choice into the request FIFO output register
procedure take_arrival(a: arrival_t);
begin
  if a != 0 then
    clear_op(head);
    head.valid := true;
    head.qp := (a - 1) % NUM_QPS;
    if a <= NUM_QPS then
      head.kind := REQUEST;
    elsif a <= 2 * NUM_QPS then
      head.kind := FETCH_ADD;
    else
      head.kind := FETCH_ADD_DUP;
    end;
  end;
end;

-- Decode a register-port choice (context loads, then shadow target loads)
procedure take_register(r: register_t);
begin
  clear_op(register_op);
  register_op.valid := true;
  if r <= NUM_QPS * NUM_SHADOW then
    register_op.kind := CTX_LOAD;
    register_op.qp := (r - 1) % NUM_QPS;
    register_op.load := (r - 1) / NUM_QPS;
  else
    register_op.kind := SHD_LOAD;
    register_op.shadow_index := r - 1 - NUM_QPS * NUM_SHADOW;
  end;
end;

-- Scripted traffic of the directed cases
function script(t: tick_t): arrival_t;
begin
  if SCENARIO = 1 then
    if t <= 3 then return 1 + t; end;
    if t = 4 then return 1; end;
  elsif SCENARIO = 2 then
    if t = 0 | t = ADD_DISTANCE then return NUM_QPS + 1; end;
  end;
  return 0;
end;

ruleset watched: qp_t; watched_index: index_t do
  startstate "reset"
  begin
    watch_qp := watched;
    watch_index := watched_index;
    for q: qp_t do
      undefine ctx_version[q];
      ctx_index[q] := (q / 2) % NUM_SHADOW;
      ref_index[q] := ctx_index[q];
    end;
    ctx_version[watch_qp] := 0;
    ref_version := 0;
    undefine shadow_ram;
    shadow_ram[watch_index].target := 0;
    shadow_ram[watch_index].saved := 0;
    ref_shadow := shadow_ram[watch_index];
    for b: bank_t do
      undefine ctx_posted[b];
      ctx_posted[b].valid := false;
    end;
    clear_posted(shadow_posted);
    for s: 2..6 do
      clear_op(stage[s]);
    end;
    for h: 7..8 do
      clear_posted(history[h]);
    end;
    clear_op(head);
    clear_op(register_op);
    fifo_count := 0;
    register_ops_left := REGISTER_BUDGET;
    halt := 0;
    tick := 0;
  end;
end;

-- A request reaches the request FIFO output register
ruleset arrival: 1..3*NUM_QPS do
  rule "request"
    !head.valid & halt = 0 & SCENARIO = 0 & (DUPLICATES | arrival <= 2 * NUM_QPS)
  ==>
  begin
    take_arrival(arrival);
  end;
end;

-- The control plane starts a register-port operation
ruleset request_in: 1..NUM_QPS*NUM_SHADOW+NUM_SHADOW do
  rule "register port"
    !register_op.valid & REGISTER_OPS & register_ops_left > 0 & SCENARIO = 0
  ==>
  begin
    register_ops_left := register_ops_left - 1;
    take_register(request_in);
  end;
end;

-- One core_clk cycle
ruleset pop: boolean; reset_in: boolean do
  rule "clock"
    (!reset_in | (halt = 0 & RESETS & SCENARIO = 0)) &
    (pop | (SCENARIO = 0 & !ALWAYS_POP)) &
    (SCENARIO = 0 | tick < 15)
  ==>
  var
    candidate: op_t;
    from_register: boolean;
    granted: boolean;
    in_flight: 0..6;
    ctx_read: boolean;
    read_bank: bank_t;
    shadow_read: boolean;
    found: boolean;
    current: op_t;
    words: shadow_t;
    write: op_t;
    descriptor: boolean;
  begin
    -- C1 candidate, the register port first
    clear_op(candidate);
    from_register := false;
    if halt = 0 then
      if register_op.valid then
        candidate := register_op;
        from_register := true;
      elsif head.valid then
        candidate := head;
      end;
    end;

    -- C1 grant rule
    granted := candidate.valid;
    if granted & stage[2].valid then
      -- drain slot
      if is_context_op(candidate.kind) & is_context_op(stage[2].kind) then
        if bank_of(candidate.qp) = bank_of(stage[2].qp) & candidate.qp != stage[2].qp then
          granted := false;
        end;
      end;
      -- shadow drain slot
      if is_shadow_op(candidate.kind) & is_shadow_op(stage[2].kind) then
        if !(is_atomic(candidate.kind) & is_atomic(stage[2].kind) & candidate.qp = stage[2].qp) then
          granted := false;
        end;
      end;
    end;
    if granted & is_request(candidate.kind) then
      in_flight := 0;
      for s: 2..6 do
        if stage[s].valid then
          if is_request(stage[s].kind) then in_flight := in_flight + 1; end;
        end;
      end;
      if fifo_count + in_flight + 1 > FIFO_DEPTH then
        granted := false;
      end;
    end;

    -- C1 context read, with capture of the posted write of the same row
    read_bank := 0;
    ctx_read := false;
    if granted & is_context_op(candidate.kind) then
      candidate.ctx_read := true;
      if stage[2].valid then
        if is_context_op(stage[2].kind) & stage[2].qp = candidate.qp then
          candidate.ctx_read := false;
        end;
      end;
      if candidate.ctx_read then
        ctx_read := true;
        read_bank := bank_of(candidate.qp);
        candidate.index := ctx_index[candidate.qp];
        if candidate.qp = watch_qp then
          candidate.version := ctx_version[candidate.qp];
        end;
        if CAPTURE & ctx_posted[read_bank].valid then
          if ctx_posted[read_bank].qp = candidate.qp then
            candidate.index := ctx_posted[read_bank].index;
            if candidate.qp = watch_qp then
              candidate.version := ctx_posted[read_bank].version;
            end;
          end;
        end;
      end;
    end;

    -- C3 forwarding loop, check against the reference and update
    shadow_read := false;
    if stage[3].valid then
      if is_context_op(stage[3].kind) then
        found := false;
        for s: 4..6 do
          if !found & stage[s].valid then
            if is_context_op(stage[s].kind) & stage[s].qp = stage[3].qp then
              current := stage[s];
              found := true;
            end;
          end;
        end;
        if !found then
          assert stage[3].ctx_read "context neither read nor forwarded";
          current := stage[3];
        end;
        assert current.index = ref_index[stage[3].qp] "stale shadow index in the context";
        if stage[3].qp = watch_qp then
          assert current.version = ref_version "stale context";
        end;
        switch stage[3].kind
        case REQUEST, FETCH_ADD:
          if stage[3].qp = watch_qp then
            current.version := (current.version + 1) % VERSIONS;
          end;
        case CTX_LOAD:
          if stage[3].qp = watch_qp then
            current.version := 0;
          end;
          current.index := stage[3].load;
        else
        end;
        if stage[3].qp = watch_qp then
          stage[3].version := current.version;
          ref_version := current.version;
        end;
        stage[3].index := current.index;
        ref_index[stage[3].qp] := current.index;
        undefine stage[3].ctx_read;
        undefine stage[3].load;
        if is_atomic(stage[3].kind) then
          stage[3].shadow_index := current.index;
        end;
      end;

      -- shadow read, skipped behind an atomic of the same QP
      if is_shadow_op(stage[3].kind) then
        stage[3].shadow_read := true;
        if SHADOW_SKIP & is_atomic(stage[3].kind) & stage[4].valid then
          if is_atomic(stage[4].kind) & stage[4].qp = stage[3].qp then
            stage[3].shadow_read := false;
          end;
        end;
        if stage[3].shadow_read then
          shadow_read := true;
          if stage[3].shadow_index = watch_index then
            stage[3].shadow := shadow_ram[watch_index];
            if SHADOW_CAPTURE & shadow_posted.valid then
              if shadow_posted.index = watch_index then
                stage[3].shadow := shadow_posted.data;
              end;
            end;
          end;
        end;
      end;
    end;

    -- C5 atomic compute with shadow forwarding
    if stage[5].valid then
      if is_shadow_op(stage[5].kind) then
        found := false;
        if stage[6].valid then
          if is_shadow_op(stage[6].kind) & stage[6].shadow_index = stage[5].shadow_index then
            words := stage[6].shadow;
            found := true;
          end;
        end;
        for h: 7..8 do
          if !found & h - 6 <= SHADOW_HISTORY & history[h].valid then
            if history[h].index = stage[5].shadow_index then
              words := history[h].data;
              found := true;
            end;
          end;
        end;
        if !found then
          assert stage[5].shadow_read "shadow word neither read nor forwarded";
          words := stage[5].shadow;
        end;
        if stage[5].shadow_index = watch_index then
          assert words = ref_shadow "stale shadow word";
          switch stage[5].kind
          case FETCH_ADD:
            words.saved := words.target;
            words.target := (words.target + 1) % WORDS;
          case SHD_LOAD:
            words.target := 0;
          else
          end;
          stage[5].shadow := words;
          ref_shadow := words;
        end;
        undefine stage[5].shadow_read;
        if stage[5].kind = FETCH_ADD_DUP then
          stage[5].kind := FETCH_ADD;
        end;
      end;
    end;

    -- C6 descriptor write
    descriptor := false;
    if stage[6].valid then
      descriptor := is_request(stage[6].kind);
    end;
    if descriptor & halt = 0 then
      assert fifo_count < FIFO_DEPTH "descriptor FIFO full in C6";
      fifo_count := fifo_count + 1;
    end;
    if pop & fifo_count > 0 then
      fifo_count := fifo_count - 1;
    end;

    -- Drain or fill each context posted-write register
    for b: bank_t do
      if ctx_posted[b].valid & !(ctx_read & read_bank = b) then
        ctx_index[ctx_posted[b].qp] := ctx_posted[b].index;
        if ctx_posted[b].qp = watch_qp then
          ctx_version[watch_qp] := ctx_posted[b].version;
        end;
        undefine ctx_posted[b];
        ctx_posted[b].valid := false;
      end;
    end;
    write := stage[4];
    if write.valid then
      if is_context_op(write.kind) then
        if ctx_posted[bank_of(write.qp)].valid then
          assert ctx_posted[bank_of(write.qp)].qp = write.qp "context posted write holds two rows";
        end;
        undefine ctx_posted[bank_of(write.qp)];
        ctx_posted[bank_of(write.qp)].valid := true;
        ctx_posted[bank_of(write.qp)].qp := write.qp;
        ctx_posted[bank_of(write.qp)].index := write.index;
        if write.qp = watch_qp then
          ctx_posted[bank_of(write.qp)].version := write.version;
        end;
      end;
    end;

    -- Drain or fill the shadow posted-write register
    if shadow_posted.valid & !shadow_read then
      if shadow_posted.index = watch_index then
        shadow_ram[watch_index] := shadow_posted.data;
      end;
      clear_posted(shadow_posted);
    end;
    write := stage[6];
    if write.valid then
      if is_shadow_op(write.kind) then
        if shadow_posted.valid then
          assert shadow_posted.index = write.shadow_index "shadow posted write holds two rows";
        end;
        clear_posted(shadow_posted);
        shadow_posted.valid := true;
        shadow_posted.index := write.shadow_index;
        if write.shadow_index = watch_index then
          shadow_posted.data := write.shadow;
        end;
      end;
    end;

    -- Shift the pipeline
    history[8] := history[7];
    clear_posted(history[7]);
    if stage[6].valid then
      if is_shadow_op(stage[6].kind) then
        history[7].valid := true;
        history[7].index := stage[6].shadow_index;
        if stage[6].shadow_index = watch_index then
          history[7].data := stage[6].shadow;
        end;
      end;
    end;
    stage[6] := stage[5];
    stage[5] := stage[4];
    stage[4] := stage[3];
    stage[3] := stage[2];
    clear_op(stage[2]);
    if granted then
      stage[2] := candidate;
      if from_register then
        clear_op(register_op);
      else
        clear_op(head);
      end;
    end;

    -- Core reset: halt, drain, then clear the core logic
    if halt > 0 then
      halt := halt - 1;
      if halt = 0 then
        for s: 2..6 do
          assert !stage[s].valid "pipeline busy at the end of the halt";
        end;
        for b: bank_t do
          assert !ctx_posted[b].valid "context posted write not drained at the end of the halt";
        end;
        assert !shadow_posted.valid "shadow posted write not drained at the end of the halt";
        assert ctx_version[watch_qp] = ref_version "context macro differs from the reference after the halt";
        for q: qp_t do
          assert ctx_index[q] = ref_index[q] "context macro differs from the reference after the halt";
        end;
        assert shadow_ram[watch_index] = ref_shadow "shadow macro differs from the reference after the halt";
        for h: 7..8 do
          clear_posted(history[h]);
        end;
      end;
    end;
    if reset_in then
      halt := HALT_CYCLES;
      clear_op(head);
      fifo_count := 0;
    end;

    -- Scripted arrival for the next cycle
    if SCENARIO != 0 then
      assert !head.valid "scripted request stalled";
      take_arrival(script(tick));
      tick := tick + 1;
    end;
  end;
end;

-- Every request is eventually granted
liveness "request granted" !head.valid;
liveness "register operation granted" !register_op.valid;
