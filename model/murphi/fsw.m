-- Frequency-switch protocol

const
  CHANNELS: 2;
  RANKS: 2;
  POINTS: 2;
  FAULT_LIMIT: 2;
  RESET_LIMIT: 1;

  -- Each switch below is a design decision. Setting one to false restores
  -- the behaviour that the checker refuted, so that its counterexample can
  -- be replayed.
  MRW_CHECK_BARRIER: true;
  TT_READ_FIRST: true;
  REFRESH_OWED_AFTER_FLUSH: true;
  PHY_IDLE_BEFORE_START: true;
  STALE_HOLD: true;
  STALE_RELOAD: true;
  QUIESCE_FROM_RESET: true;
  START_FAILURE_CLOSES: true;

  -- The clock controller names the set point that core_clk runs at in the
  -- request that follows a failed switch.
  RECOVERY_AT_CLOCK: true;

  -- The clock controller changes core_clk only between fsw_clk_req and its
  -- fsw_clk_ack. Without it, the controller sees only fsw_req and fsw_ack and
  -- may change the clock at any time in between.
  CLOCK_HANDSHAKE: true;

  -- A PHY time-out in the handshake keeps dfi_init_start high while
  -- fsw_clk_req waits for its acknowledge.
  TIMEOUT_HOLDS_INIT_START: true;

  -- mode registers as they come out of a DRAM reset
  IMAGE_DEFAULT: POINTS;

  -- timing and shadow values beyond the set points
  TIMING_NONE: POINTS;
  SHADOW_BAD: POINTS;

type
  channel_t: 0..CHANNELS - 1;
  rank_t: 0..RANKS - 1;
  point_t: 0..POINTS - 1;
  fsp_t: 0..1;
  image_t: 0..POINTS;
  timing_t: 0..POINTS;
  shadow_t: 0..POINTS;

  cc_phase_t: enum { CC_IDLE, CC_WAIT, CC_DROP };
  cc_clock_t: enum { CK_IDLE, CK_CHANGED, CK_ACKED };

  seq_phase_t: enum {
    SQ_RESET,
    SQ_IDLE,
    SQ_START_TT,
    SQ_START_INIT,
    SQ_TT_READ,
    SQ_RELOAD,
    SQ_DRAIN,
    SQ_MRW,
    SQ_MRW_WRITE,
    SQ_INIT,
    SQ_HANDSHAKE,
    SQ_CLOCK_RELEASE,
    SQ_TRAIN,
    SQ_RESUME,
    SQ_ACK
  };

  qstate_t: enum { Q_RUN, Q_DRAIN, Q_QUIET };

  mrw_stage_t: enum { M_IDLE, M_CHECK, M_WR, M_IMAGE, M_OP, M_DONE };

  phy_state_t: enum { PHY_IDLE, PHY_BUSY, PHY_DONE, PHY_ABORT };

  command_t: enum { CMD_DATA, CMD_REFRESH, CMD_MRW };

  channel_r: record
    intake_open: boolean;
    quiesce: boolean;
    quiet: boolean;
    qstate: qstate_t;
    queue_busy: boolean;
    refresh_owed: boolean;
    mrw_go: boolean;
    mrw_write: boolean;
    mrw_stage: mrw_stage_t;
    mrw_rank: rank_t;
    mrw_done: boolean;
    mrw_error: boolean;
    train_go: boolean;
    train_busy: boolean;
    train_done: boolean;
    train_error: boolean;
    init_start: boolean;
    reset_n: boolean;
    timing: timing_t;
    shadow: shadow_t;
  end;

  rank_r: record
    fsp_op: fsp_t;
    image: array [fsp_t] of image_t;
  end;

  phy_r: record
    state: phy_state_t;
    target: point_t;
    point: point_t;
  end;

var
  -- clock controller
  cc_phase: cc_phase_t;
  cc_last_error: boolean;
  fsw_req: boolean;
  fsw_point: point_t;
  clock: point_t;
  cc_clock: cc_clock_t;
  fsw_clk_ack: boolean;

  -- sequencer
  seq_phase: seq_phase_t;
  starting: boolean;
  started: boolean;
  target: point_t;
  fsp_in_use: fsp_t;
  stale: boolean;
  run_error: boolean;
  fsw_ack: boolean;
  fsw_error: boolean;
  fsw_clk_req: boolean;
  clock_asked: boolean;
  handshake_failed: boolean;
  failed: array [channel_t] of boolean;

  -- channels, DRAM ranks and PHYs
  ch: array [channel_t] of channel_r;
  dram: array [channel_t] of array [rank_t] of rank_r;
  phy: array [channel_t] of phy_r;

  -- environment budgets
  faults_left: 0..FAULT_LIMIT;
  resets_left: 0..RESET_LIMIT;

function target_fsp(): fsp_t;
begin
  return 1 - fsp_in_use;
end;

function phy_ready(c: channel_t): boolean;
begin
  return phy[c].state = PHY_IDLE | phy[c].state = PHY_DONE;
end;

function phys_idle(): boolean;
begin
  return !PHY_IDLE_BEFORE_START |
    forall c: channel_t do phy[c].state = PHY_IDLE endforall;
end;

function scheduler_owns(c: channel_t): boolean;
begin
  return ch[c].qstate = Q_RUN | ch[c].qstate = Q_DRAIN;
end;

-- Check every DRAM command against the unit that owns the bus
procedure check_command(c: channel_t; kind: command_t);
begin
  assert seq_phase != SQ_RESET "command during core reset";
  assert ch[c].reset_n "command while dfi_reset_n is low";
  assert !ch[c].init_start "command during the frequency handshake";
  assert !ch[c].train_busy "command during training";
  if kind = CMD_MRW then
    assert ch[c].qstate = Q_QUIET "MRW while the scheduler owns the bus";
  else
    assert ch[c].mrw_stage = M_IDLE "command during mode-register writes";
  endif;
  assert ch[c].timing = clock "command with the timings of another set point";
  if kind = CMD_DATA then
    assert phy[c].point = clock "column command with the PHY at another set point";
    for r: rank_t do
      assert dram[c][r].image[dram[c][r].fsp_op] = clock
        "column command with mode registers of another set point";
    endfor;
  endif;
end;

-- Drop dfi_init_start on every channel
procedure drop_init_start();
begin
  for c: channel_t do
    ch[c].init_start := false;
    if phy[c].state = PHY_BUSY then
      phy[c].state := PHY_ABORT;
    elsif phy[c].state = PHY_DONE then
      phy[c].state := PHY_IDLE;
      undefine phy[c].target;
    endif;
  endfor;
end;

-- Reset the core and the DRAM behind it
procedure core_reset();
begin
  seq_phase := SQ_RESET;
  starting := false;
  started := false;
  undefine target;
  fsp_in_use := 0;
  stale := false;
  run_error := false;
  fsw_ack := false;
  fsw_error := false;
  fsw_clk_req := false;
  clock_asked := false;
  handshake_failed := false;
  drop_init_start();
  for c: channel_t do
    failed[c] := false;
    ch[c].intake_open := false;
    ch[c].quiesce := QUIESCE_FROM_RESET;
    ch[c].quiet := QUIESCE_FROM_RESET;
    if QUIESCE_FROM_RESET then
      ch[c].qstate := Q_QUIET;
    else
      ch[c].qstate := Q_RUN;
    endif;
    ch[c].queue_busy := false;
    ch[c].refresh_owed := false;
    ch[c].mrw_go := false;
    undefine ch[c].mrw_write;
    ch[c].mrw_stage := M_IDLE;
    undefine ch[c].mrw_rank;
    ch[c].mrw_done := false;
    undefine ch[c].mrw_error;
    ch[c].train_go := false;
    ch[c].train_busy := false;
    ch[c].train_done := false;
    undefine ch[c].train_error;
    ch[c].reset_n := false;
    ch[c].timing := TIMING_NONE;
    undefine ch[c].shadow;
    for r: rank_t do
      dram[c][r].fsp_op := 0;
      for f: fsp_t do
        dram[c][r].image[f] := IMAGE_DEFAULT;
      endfor;
    endfor;
  endfor;
end;

-- Swap the shadow timings in on every channel
procedure swap_timings();
begin
  for c: channel_t do
    assert !isundefined(ch[c].shadow) & ch[c].shadow != SHADOW_BAD
      "tt_swap without a good shadow copy";
    assert !ch[c].queue_busy & ch[c].qstate != Q_DRAIN
      "tt_swap while commands are in flight";
    assert ch[c].mrw_stage = M_IDLE & !ch[c].train_busy
      "tt_swap during mode-register writes or training";
    ch[c].timing := ch[c].shadow;
  endfor;
end;

-- Pulse ctl_mrw_start on every channel
procedure start_mrw(write: boolean);
begin
  for c: channel_t do
    assert !ch[c].mrw_go & !ch[c].mrw_done "ctl_mrw_start while a pulse is pending";
    ch[c].mrw_go := true;
    ch[c].mrw_write := write;
  endfor;
end;

-- End a run that gets no further than the old set point or the start
procedure end_run();
begin
  if starting then
    seq_phase := SQ_IDLE;
    starting := false;
    undefine target;
  else
    seq_phase := SQ_RESUME;
    for c: channel_t do
      if !(stale & STALE_HOLD) then
        ch[c].quiesce := false;
      endif;
    endfor;
  endif;
end;

-- Close intake and quiesce every channel
procedure close_intake();
begin
  for c: channel_t do
    assert !ch[c].quiet "ctl_quiet still high from the last switch";
    ch[c].intake_open := false;
    ch[c].quiesce := true;
  endfor;
  seq_phase := SQ_DRAIN;
end;

-- Raise dfi_init_start on every channel
procedure raise_init_start();
begin
  for c: channel_t do
    if phy[c].state != PHY_IDLE then
      error "dfi_init_start raised while the PHY is still busy";
    endif;
    ch[c].init_start := true;
    phy[c].state := PHY_BUSY;
    phy[c].target := target;
  endfor;
  seq_phase := SQ_HANDSHAKE;
end;

-- Start training on every channel
procedure start_training();
begin
  for c: channel_t do
    assert !ch[c].train_go & !ch[c].train_done "ctl_train_start while a pulse is pending";
    ch[c].train_go := true;
  endfor;
  seq_phase := SQ_TRAIN;
end;

startstate
begin
  cc_phase := CC_IDLE;
  cc_last_error := false;
  fsw_req := false;
  undefine fsw_point;
  clock := 0;
  cc_clock := CK_IDLE;
  fsw_clk_ack := false;
  for c: channel_t do
    phy[c].state := PHY_IDLE;
    undefine phy[c].target;
    phy[c].point := 0;
  endfor;
  faults_left := FAULT_LIMIT;
  resets_left := RESET_LIMIT;
  core_reset();
end;

-- Clock controller

ruleset p: point_t do
  rule "controller raises fsw_req"
    cc_phase = CC_IDLE & !fsw_ack & (!cc_last_error | !RECOVERY_AT_CLOCK | p = clock)
  ==>
  begin
    fsw_req := true;
    fsw_point := p;
    cc_phase := CC_WAIT;
  end;
end;

rule "controller sees fsw_ack"
  cc_phase = CC_WAIT & fsw_ack
==>
begin
  cc_last_error := fsw_error;
  fsw_req := false;
  undefine fsw_point;
  cc_phase := CC_DROP;
end;

rule "controller sees fsw_ack fall"
  cc_phase = CC_DROP & !fsw_ack
==>
begin
  cc_phase := CC_IDLE;
end;

rule "controller changes core_clk on fsw_clk_req"
  cc_clock = CK_IDLE & fsw_clk_req
==>
begin
  assert cc_phase = CC_WAIT "fsw_clk_req outside a switch request";
  if CLOCK_HANDSHAKE & clock != fsw_point then
    assert forall c: channel_t do ch[c].init_start & phy[c].state = PHY_BUSY endforall
      "core_clk changes outside the DFI handshake";
    clock := fsw_point;
  endif;
  cc_clock := CK_CHANGED;
end;

rule "controller changes core_clk without a handshake"
  !CLOCK_HANDSHAKE & cc_phase = CC_WAIT & clock != fsw_point
==>
begin
  clock := fsw_point;
end;

rule "controller raises fsw_clk_ack"
  cc_clock = CK_CHANGED
==>
begin
  fsw_clk_ack := true;
  cc_clock := CK_ACKED;
end;

rule "controller lowers fsw_clk_ack"
  cc_clock = CK_ACKED & !fsw_clk_req
==>
begin
  fsw_clk_ack := false;
  cc_clock := CK_IDLE;
end;

-- Core reset and the start write

rule "core reset"
  resets_left > 0 & seq_phase != SQ_RESET
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

rule "no further core reset"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

rule "core reset ends"
  seq_phase = SQ_RESET
==>
begin
  seq_phase := SQ_IDLE;
end;

rule "start written over the ring"
  seq_phase = SQ_IDLE & !started
==>
begin
  starting := true;
  run_error := false;
  target := clock;
  seq_phase := SQ_START_TT;
end;

-- Sequencer

rule "switch refused before the first start"
  fsw_req & !fsw_ack & !started & seq_phase != SQ_RESET
==>
begin
  fsw_ack := true;
  fsw_error := true;
end;

rule "fsw_ack falls"
  !fsw_req & fsw_ack & seq_phase != SQ_RESET
==>
begin
  fsw_ack := false;
  fsw_error := false;
  if seq_phase = SQ_ACK then
    seq_phase := SQ_IDLE;
    undefine target;
  endif;
end;

rule "switch begins"
  seq_phase = SQ_IDLE & started & fsw_req & !fsw_ack
==>
begin
  target := fsw_point;
  run_error := false;
  clock_asked := false;
  handshake_failed := false;
  seq_phase := SQ_TT_READ;
end;

rule "start reads timing words"
  seq_phase = SQ_START_TT & phys_idle()
==>
begin
  for c: channel_t do
    ch[c].shadow := target;
  endfor;
  swap_timings();
  stale := false;
  seq_phase := SQ_START_INIT;
end;

rule "start finds a timing-table parity error"
  seq_phase = SQ_START_TT & phys_idle() & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  for c: channel_t do
    ch[c].shadow := SHADOW_BAD;
  endfor;
  run_error := true;
  end_run();
end;

rule "start resets the DRAM"
  seq_phase = SQ_START_INIT
==>
begin
  for c: channel_t do
    ch[c].reset_n := true;
    for r: rank_t do
      dram[c][r].fsp_op := 0;
      for f: fsp_t do
        dram[c][r].image[f] := IMAGE_DEFAULT;
      endfor;
    endfor;
  endfor;
  fsp_in_use := 0;
  start_mrw(false);
  seq_phase := SQ_MRW;
end;

rule "switch reads timing words"
  seq_phase = SQ_TT_READ & phys_idle() & (stale | TT_READ_FIRST)
==>
begin
  for c: channel_t do
    ch[c].shadow := target;
  endfor;
  if stale then
    if STALE_RELOAD then
      swap_timings();
    endif;
    stale := false;
    for c: channel_t do
      ch[c].quiesce := false;
    endfor;
    seq_phase := SQ_RELOAD;
  else
    close_intake();
  endif;
end;

rule "switch leaves the timing words to the handshake"
  seq_phase = SQ_TT_READ & phys_idle() & !stale & !TT_READ_FIRST
==>
begin
  close_intake();
end;

rule "switch finds a timing-table parity error"
  seq_phase = SQ_TT_READ & phys_idle() & (stale | TT_READ_FIRST) & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  for c: channel_t do
    ch[c].shadow := SHADOW_BAD;
  endfor;
  fsw_ack := true;
  fsw_error := true;
  seq_phase := SQ_ACK;
end;

rule "stale channels resume"
  seq_phase = SQ_RELOAD &
  forall c: channel_t do !ch[c].quiet endforall
==>
begin
  close_intake();
end;

rule "every channel quiet"
  seq_phase = SQ_DRAIN &
  forall c: channel_t do ch[c].quiet endforall
==>
begin
  start_mrw(false);
  seq_phase := SQ_MRW;
end;

rule "MR-image checks return"
  seq_phase = SQ_MRW &
  forall c: channel_t do ch[c].mrw_done endforall
==>
var
  mrw_failed: boolean;
begin
  mrw_failed := exists c: channel_t do ch[c].mrw_error endexists;
  for c: channel_t do
    ch[c].mrw_done := false;
    undefine ch[c].mrw_error;
  endfor;
  if mrw_failed & starting & !START_FAILURE_CLOSES then
    run_error := true;
    seq_phase := SQ_RESUME;
    for c: channel_t do
      ch[c].quiesce := false;
    endfor;
  elsif mrw_failed then
    run_error := true;
    end_run();
  elsif MRW_CHECK_BARRIER then
    start_mrw(true);
    seq_phase := SQ_MRW_WRITE;
  else
    seq_phase := SQ_INIT;
  endif;
end;

rule "mode-register writes return"
  seq_phase = SQ_MRW_WRITE &
  forall c: channel_t do ch[c].mrw_done endforall
==>
begin
  for c: channel_t do
    assert !ch[c].mrw_error "mode-register writes reported an error";
    ch[c].mrw_done := false;
    undefine ch[c].mrw_error;
  endfor;
  seq_phase := SQ_INIT;
end;

rule "handshake begins"
  seq_phase = SQ_INIT
==>
begin
  if !TT_READ_FIRST then
    for c: channel_t do
      ch[c].shadow := target;
    endfor;
  endif;
  raise_init_start();
end;

rule "handshake begins with a timing-table parity error"
  seq_phase = SQ_INIT & !TT_READ_FIRST & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  for c: channel_t do
    ch[c].shadow := SHADOW_BAD;
  endfor;
  raise_init_start();
end;

rule "sequencer raises fsw_clk_req"
  seq_phase = SQ_HANDSHAKE & !starting & !clock_asked & !fsw_clk_ack &
  forall c: channel_t do phy[c].state != PHY_IDLE endforall
==>
begin
  fsw_clk_req := true;
  clock_asked := true;
end;

rule "handshake completes"
  seq_phase = SQ_HANDSHAKE &
  (starting | fsw_clk_req & fsw_clk_ack) &
  forall c: channel_t do phy[c].state = PHY_DONE endforall
==>
begin
  drop_init_start();
  fsw_clk_req := false;
  fsp_in_use := target_fsp();
  if forall c: channel_t do ch[c].shadow != SHADOW_BAD endforall then
    swap_timings();
    if starting then
      start_training();
    else
      seq_phase := SQ_CLOCK_RELEASE;
    endif;
  else
    run_error := true;
    handshake_failed := true;
    for c: channel_t do
      failed[c] := true;
    endfor;
    if starting then
      end_run();
    else
      seq_phase := SQ_CLOCK_RELEASE;
    endif;
  endif;
end;

rule "sequencer lowers fsw_clk_req after a time-out"
  seq_phase = SQ_CLOCK_RELEASE & fsw_clk_req & fsw_clk_ack
==>
begin
  drop_init_start();
  fsw_clk_req := false;
end;

rule "clock handshake closes"
  seq_phase = SQ_CLOCK_RELEASE & !fsw_clk_req & !fsw_clk_ack
==>
begin
  if handshake_failed then
    end_run();
  else
    start_training();
  endif;
end;

rule "PHY wait limit runs out before the switch"
  (seq_phase = SQ_START_TT | seq_phase = SQ_TT_READ) & !phys_idle() & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  run_error := true;
  if starting then
    end_run();
  else
    fsw_ack := true;
    fsw_error := true;
    seq_phase := SQ_ACK;
  endif;
end;

rule "PHY wait limit runs out in the handshake"
  seq_phase = SQ_HANDSHAKE & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  if !fsw_clk_req | !TIMEOUT_HOLDS_INIT_START then
    drop_init_start();
  endif;
  stale := true;
  run_error := true;
  handshake_failed := true;
  for c: channel_t do
    failed[c] := true;
  endfor;
  if starting then
    end_run();
  else
    seq_phase := SQ_CLOCK_RELEASE;
  endif;
end;

rule "training returns"
  seq_phase = SQ_TRAIN &
  forall c: channel_t do ch[c].train_done endforall
==>
begin
  for c: channel_t do
    if ch[c].train_error then
      failed[c] := true;
      run_error := true;
    else
      failed[c] := false;
    endif;
    ch[c].train_done := false;
    undefine ch[c].train_error;
    ch[c].quiesce := false;
  endfor;
  seq_phase := SQ_RESUME;
end;

rule "channels resume"
  seq_phase = SQ_RESUME &
  forall c: channel_t do ch[c].quiesce | !ch[c].quiet endforall
==>
begin
  for c: channel_t do
    ch[c].intake_open := !failed[c] & !ch[c].quiesce;
  endfor;
  if starting then
    started := true;
    starting := false;
    undefine target;
    seq_phase := SQ_IDLE;
  else
    fsw_ack := true;
    fsw_error := run_error;
    seq_phase := SQ_ACK;
  endif;
end;

-- Channels

ruleset c: channel_t do

  rule "request accepted"
    ch[c].intake_open & !ch[c].queue_busy
  ==>
  begin
    ch[c].queue_busy := true;
  end;

  rule "queued commands issue"
    ch[c].queue_busy & scheduler_owns(c) & seq_phase != SQ_RESET
  ==>
  begin
    check_command(c, CMD_DATA);
    ch[c].queue_busy := false;
  end;

  rule "channel sees ctl_quiesce"
    ch[c].qstate = Q_RUN & ch[c].quiesce & seq_phase != SQ_RESET
  ==>
  begin
    assert !ch[c].intake_open "ctl_quiesce with intake open";
    ch[c].qstate := Q_DRAIN;
  end;

  rule "channel flushes refresh and precharges"
    ch[c].qstate = Q_DRAIN & !ch[c].queue_busy
  ==>
  begin
    check_command(c, CMD_REFRESH);
    ch[c].refresh_owed := false;
    ch[c].quiet := true;
    ch[c].qstate := Q_QUIET;
  end;

  rule "ctl_quiesce withdrawn before ctl_quiet"
    ch[c].qstate = Q_DRAIN & !ch[c].quiesce
  ==>
  begin
    error "ctl_quiesce fell before ctl_quiet rose";
  end;

  rule "channel sees ctl_quiesce fall"
    ch[c].qstate = Q_QUIET & !ch[c].quiesce & seq_phase != SQ_RESET
  ==>
  begin
    ch[c].qstate := Q_RUN;
    ch[c].quiet := false;
  end;

  rule "refresh falls due"
    ch[c].timing != TIMING_NONE & ch[c].reset_n & !ch[c].refresh_owed &
    seq_phase != SQ_RESET
  ==>
  begin
    if scheduler_owns(c) | !REFRESH_OWED_AFTER_FLUSH then
      check_command(c, CMD_REFRESH);
    else
      ch[c].refresh_owed := true;
    endif;
  end;

  rule "owed refresh sent"
    ch[c].refresh_owed & ch[c].qstate = Q_RUN & seq_phase != SQ_RESET
  ==>
  begin
    check_command(c, CMD_REFRESH);
    ch[c].refresh_owed := false;
  end;

  rule "channel takes ctl_mrw_start"
    ch[c].mrw_go & ch[c].mrw_stage = M_IDLE
  ==>
  begin
    assert ch[c].qstate = Q_QUIET "ctl_mrw_start while the channel is not quiet";
    ch[c].mrw_go := false;
    if ch[c].mrw_write then
      ch[c].mrw_rank := 0;
      ch[c].mrw_stage := M_WR;
    else
      ch[c].mrw_stage := M_CHECK;
    endif;
    undefine ch[c].mrw_write;
  end;

  rule "channel checks its MR-image words"
    ch[c].mrw_stage = M_CHECK
  ==>
  begin
    if MRW_CHECK_BARRIER then
      ch[c].mrw_stage := M_DONE;
      ch[c].mrw_error := false;
    else
      ch[c].mrw_rank := 0;
      ch[c].mrw_stage := M_WR;
    endif;
  end;

  rule "MR-image parity error"
    ch[c].mrw_stage = M_CHECK & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    ch[c].mrw_stage := M_DONE;
    ch[c].mrw_error := true;
  end;

  rule "MRW to MR16 selects FSP-WR"
    ch[c].mrw_stage = M_WR
  ==>
  begin
    check_command(c, CMD_MRW);
    ch[c].mrw_stage := M_IMAGE;
  end;

  rule "MRW of the image words"
    ch[c].mrw_stage = M_IMAGE
  ==>
  begin
    check_command(c, CMD_MRW);
    dram[c][ch[c].mrw_rank].image[target_fsp()] := target;
    ch[c].mrw_stage := M_OP;
  end;

  rule "MRW to MR16 switches FSP-OP"
    ch[c].mrw_stage = M_OP
  ==>
  begin
    check_command(c, CMD_MRW);
    dram[c][ch[c].mrw_rank].fsp_op := target_fsp();
    if ch[c].mrw_rank < RANKS - 1 then
      ch[c].mrw_rank := ch[c].mrw_rank + 1;
      ch[c].mrw_stage := M_WR;
    else
      ch[c].mrw_stage := M_DONE;
      ch[c].mrw_error := false;
    endif;
  end;

  rule "channel pulses ctl_mrw_done"
    ch[c].mrw_stage = M_DONE & !ch[c].mrw_done
  ==>
  begin
    ch[c].mrw_done := true;
    ch[c].mrw_stage := M_IDLE;
    undefine ch[c].mrw_rank;
  end;

  rule "channel takes ctl_train_start"
    ch[c].train_go
  ==>
  begin
    assert ch[c].qstate = Q_QUIET "ctl_train_start while the channel is not quiet";
    assert ch[c].timing = clock "training with the timings of another set point";
    assert phy[c].point = clock "training with the PHY at another set point";
    ch[c].train_go := false;
    ch[c].train_busy := true;
  end;

  rule "training passes"
    ch[c].train_busy
  ==>
  begin
    ch[c].train_busy := false;
    ch[c].train_done := true;
    ch[c].train_error := false;
  end;

  rule "training fails"
    ch[c].train_busy & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    ch[c].train_busy := false;
    ch[c].train_done := true;
    ch[c].train_error := true;
  end;

  -- PHY

  rule "PHY reaches the new frequency"
    phy[c].state = PHY_BUSY & phy[c].target = clock
  ==>
  begin
    phy[c].state := PHY_DONE;
    phy[c].point := clock;
  end;

  rule "PHY abandons the change"
    phy[c].state = PHY_ABORT
  ==>
  begin
    phy[c].state := PHY_IDLE;
    undefine phy[c].target;
    phy[c].point := clock;
  end;

end;

-- Checks

invariant "one owner of each DRAM bus"
  forall c: channel_t do
    (scheduler_owns(c) -> ch[c].mrw_stage = M_IDLE & !ch[c].train_busy & !ch[c].init_start) &
    (ch[c].mrw_stage != M_IDLE -> !ch[c].train_busy & !ch[c].init_start) &
    (ch[c].train_busy -> !ch[c].init_start)
  endforall;

invariant "open intake sees a consistent channel"
  forall c: channel_t do
    ch[c].intake_open ->
      ch[c].qstate = Q_RUN & ch[c].reset_n & ch[c].timing = clock &
      phy[c].point = clock & phy_ready(c) &
      forall r: rank_t do
        dram[c][r].image[dram[c][r].fsp_op] = clock
      endforall
  endforall;

invariant "queued requests only while the scheduler owns the bus"
  forall c: channel_t do
    ch[c].queue_busy -> scheduler_owns(c)
  endforall;

invariant "intake stays closed only on failed channels"
  seq_phase = SQ_ACK | (seq_phase = SQ_IDLE & started) ->
    forall c: channel_t do ch[c].intake_open = !failed[c] endforall;

liveness "every switch request is answered"
  cc_phase != CC_WAIT;

liveness "every channel can be reopened"
  forall c: channel_t do ch[c].intake_open endforall;
