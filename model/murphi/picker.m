-- Picker and bank-state pipeline

const
  ENTRIES: 3;
  RANKS: 2;
  BANKS: 2;
  ROWS: 1;
  AGE_LIMIT: 2;
  STARVE_BOUND: 12;
  OFFER_WRITES: true;

  -- timings in cycles
  T_RCD: 2;
  T_RP: 3;
  T_RAS: 3;
  T_WR: 3;
  T_RTP: 3;
  T_RRD: 2;
  T_CCD: 2;
  T_WTR: 3;
  T_RTW: 3;
  T_RRD_RANK: 3;
  T_WWD_RANK: 3;
  TIMER_MAX: 3;

  -- Each switch below is a design decision. Setting one to false restores
  -- the behaviour that the checker refuted, so that its counterexample can
  -- be replayed.
  MASK_BY_KIND: true;
  DEP_SKIPS_GRANTED: true;
  ACT_TIMED_FROM_SECOND_SLOT: true;
  READY_COUNTS_REGISTER: true;
  HOLD_OTHER_RANK: true;
  HOLD_ALL_OF_BANK: true;
  HOLD_BANK_OF_HIT: true;

type
  entry_t: 0..ENTRIES - 1;
  rank_t: scalarset(RANKS);
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  kind_t: enum { K_ACT, K_PRE, K_CAS };
  timer_t: 0..TIMER_MAX;

  -- elapsed cycles, each saturating at the largest limit it is compared with
  since_rcd_ras_t: 0..(T_RCD > T_RAS ? T_RCD : T_RAS);
  since_rp_t: 0..T_RP;
  since_rtp_t: 0..T_RTP;
  since_wr_t: 0..T_WR;
  since_rrd_t: 0..T_RRD;
  since_ccd_t: 0..T_CCD;
  since_read_t: 0..(T_RTW > T_RRD_RANK ? T_RTW : T_RRD_RANK);
  since_write_t: 0..(T_WTR > T_WWD_RANK ? T_WTR : T_WWD_RANK);
  age_t: 0..AGE_LIMIT + 1;
  starve_t: 0..STARVE_BOUND;

  request_r: record
    rank: rank_t;
    bank: bank_t;
    row: row_t;
    write: boolean;
  end;

  entry_r: record
    valid: boolean;
    req: request_r;
    dep: array [entry_t] of boolean;
    age: age_t;
    ready: boolean;
    kind: kind_t;
    target: rank_t;
    mask: boolean;
  end;

  bank_r: record
    open: boolean;
    rank: rank_t;
    row: row_t;
    act_wait: timer_t;
    cas_wait: timer_t;
    pre_wait: timer_t;
  end;

  command_r: record
    valid: boolean;
    kind: kind_t;
    rank: rank_t;
    bank: bank_t;
    row: row_t;
    write: boolean;
  end;

  dram_bank_r: record
    open: boolean;
    row: row_t;
    since_act: since_rcd_ras_t;
    since_pre: since_rp_t;
    since_rd: since_rtp_t;
    since_wr: since_wr_t;
  end;

var
  -- intake
  req_ready: boolean;
  reg_valid: boolean;
  reg: request_r;

  -- queue and age order
  entry: array [entry_t] of entry_r;
  older: array [entry_t] of array [entry_t] of boolean;

  -- bank machines, shared by the ranks, and channel timers
  bank: array [bank_t] of bank_r;
  act_wait: array [rank_t] of timer_t;
  rd_wait: array [rank_t] of timer_t;
  wr_wait: array [rank_t] of timer_t;
  hold: boolean;

  -- command register and ACT-2 slot
  command: command_r;
  act2: boolean;
  act2_rank: rank_t;
  act2_bank: bank_t;

  -- checkers
  dram: array [rank_t] of array [bank_t] of dram_bank_r;
  since_act: array [rank_t] of since_rrd_t;
  since_cas: since_ccd_t;
  since_rd: array [rank_t] of since_read_t;
  since_wr: array [rank_t] of since_write_t;
  order_before: array [entry_t] of array [entry_t] of boolean;
  reg_before: array [entry_t] of boolean;
  starve: starve_t;

function overlap(a: request_r; b: request_r): boolean;
begin
  return a.rank = b.rank & a.bank = b.bank & a.row = b.row & (a.write | b.write);
end;

function decrement(t: timer_t): timer_t;
begin
  if t > 0 then
    return t - 1;
  else
    return 0;
  endif;
end;

function age_up(a: age_t): age_t;
begin
  if a < AGE_LIMIT + 1 then
    return a + 1;
  else
    return a;
  endif;
end;

function max_timer(a: timer_t; b: timer_t): timer_t;
begin
  if a > b then
    return a;
  else
    return b;
  endif;
end;

-- Load for a timer that starts at the command leaving one cycle after the grant
function load_after(t: timer_t): timer_t;
begin
  return t - 1;
end;

-- Load for a timer that starts at ACT-2, two cycles after the grant
function load_after_act(t: timer_t): timer_t;
begin
  if ACT_TIMED_FROM_SECOND_SLOT then
    return t;
  else
    return t - 1;
  endif;
end;

-- Check one DFI command against the DRAM's own view
procedure check_dram(c: command_r);
begin
  alias d: dram[c.rank][c.bank] do
  switch c.kind
  case K_ACT:
    assert !d.open "ACT to a bank that is already open";
    for r: rank_t do
      assert !dram[r][c.bank].open "ACT to a bank address open on the other rank";
    endfor;
    assert d.since_pre >= T_RP "tRP broken";
    assert since_act[c.rank] >= T_RRD "tRRD broken";
  case K_PRE:
    assert d.open "PRE to a closed bank";
    assert d.since_act >= T_RAS "tRAS broken";
    assert d.since_rd >= T_RTP "tRTP broken";
    assert d.since_wr >= T_WR "tWR broken";
  case K_CAS:
    assert d.open & d.row = c.row "column command to a row that is not open";
    assert d.since_act >= T_RCD "tRCD broken";
    assert since_cas >= T_CCD "tCCD broken";
    for r: rank_t do
      if c.write then
        assert since_rd[r] >= T_RTW "tRTW broken";
        if r != c.rank then
          assert since_wr[r] >= T_WWD_RANK "tWWD_RANK broken";
        endif;
      else
        if r = c.rank then
          assert since_wr[r] >= T_WTR "tWTR broken";
        else
          assert since_rd[r] >= T_RRD_RANK "tRRD_RANK broken";
        endif;
      endif;
    endfor;
  endswitch;
  endalias;
end;

-- Record a DFI command in the DRAM's own view
procedure record_dram(c: command_r);
begin
  alias d: dram[c.rank][c.bank] do
  switch c.kind
  case K_ACT:
    d.open := true;
    d.row := c.row;
  case K_PRE:
    d.open := false;
    undefine d.row;
    d.since_pre := 0;
  case K_CAS:
    since_cas := 0;
    if c.write then
      d.since_wr := 0;
      since_wr[c.rank] := 0;
    else
      d.since_rd := 0;
      since_rd[c.rank] := 0;
    endif;
  endswitch;
  endalias;
end;

-- Advance the DRAM's elapsed-time counters by one cycle
procedure elapse_dram();
begin
  for r: rank_t do
    for b: bank_t do
      alias d: dram[r][b] do
      if d.since_act < T_RCD | d.since_act < T_RAS then d.since_act := d.since_act + 1; endif;
      if d.since_pre < T_RP then d.since_pre := d.since_pre + 1; endif;
      if d.since_rd < T_RTP then d.since_rd := d.since_rd + 1; endif;
      if d.since_wr < T_WR then d.since_wr := d.since_wr + 1; endif;
      endalias;
    endfor;
    if since_act[r] < T_RRD then since_act[r] := since_act[r] + 1; endif;
    if since_rd[r] < T_RTW | since_rd[r] < T_RRD_RANK then since_rd[r] := since_rd[r] + 1; endif;
    if since_wr[r] < T_WTR | since_wr[r] < T_WWD_RANK then since_wr[r] := since_wr[r] + 1; endif;
  endfor;
  if since_cas < T_CCD then since_cas := since_cas + 1; endif;
end;

startstate
begin
  req_ready := true;
  reg_valid := false;
  undefine reg;
  for e: entry_t do
    entry[e].valid := false;
    undefine entry[e].req;
    for f: entry_t do
      entry[e].dep[f] := false;
      older[e][f] := false;
      order_before[e][f] := false;
    endfor;
    undefine entry[e].age;
    entry[e].ready := false;
    undefine entry[e].kind;
    undefine entry[e].target;
    entry[e].mask := false;
    reg_before[e] := false;
  endfor;
  for b: bank_t do
    bank[b].open := false;
    undefine bank[b].rank;
    undefine bank[b].row;
    bank[b].act_wait := 0;
    bank[b].cas_wait := 0;
    bank[b].pre_wait := 0;
  endfor;
  for r: rank_t do
    for b: bank_t do
      dram[r][b].open := false;
      undefine dram[r][b].row;
      dram[r][b].since_act := T_RCD > T_RAS ? T_RCD : T_RAS;
      dram[r][b].since_pre := T_RP;
      dram[r][b].since_rd := T_RTP;
      dram[r][b].since_wr := T_WR;
    endfor;
    act_wait[r] := 0;
    rd_wait[r] := 0;
    wr_wait[r] := 0;
    since_act[r] := T_RRD;
    since_rd[r] := T_RTW > T_RRD_RANK ? T_RTW : T_RRD_RANK;
    since_wr[r] := T_WTR > T_WWD_RANK ? T_WTR : T_WWD_RANK;
  endfor;
  hold := false;
  command.valid := false;
  undefine command.kind;
  undefine command.rank;
  undefine command.bank;
  undefine command.row;
  undefine command.write;
  act2 := false;
  undefine act2_rank;
  undefine act2_bank;
  since_cas := T_CCD;
  starve := 0;
end;

-- Advance the pipeline by one cycle
procedure cycle(offered: boolean; incoming: request_r);
  var
    granted: boolean;
    grant: entry_t;
    grant_kind: kind_t;
    oldest: entry_t;
    have_oldest: boolean;
    candidate: array [entry_t] of boolean;
    any_cas: boolean;
    blocked: boolean;
    next_entry: array [entry_t] of entry_r;
    next_bank: array [bank_t] of bank_r;
    alloc: boolean;
    slot: entry_t;
    free_now: 0..ENTRIES;
    accept: boolean;
    grant_req: request_r;
    grant_rank: rank_t;
    leaving: command_r;
  begin

    -- Check the command leaving this cycle
    if act2 then
      assert !command.valid "command in the ACT-2 slot";
      dram[act2_rank][act2_bank].since_act := 0;
      since_act[act2_rank] := 0;
    elsif command.valid then
      check_dram(command);
      record_dram(command);
    endif;
    leaving := command;

    -- Find the oldest valid entry
    have_oldest := false;
    for e: entry_t do
      if entry[e].valid &
         !(exists f: entry_t do entry[f].valid & older[f][e] endexists) then
        have_oldest := true;
        oldest := e;
      endif;
    endfor;

    -- Pick among registered flags, row hits first, oldest first
    granted := false;
    if !hold then
      any_cas := false;
      for e: entry_t do
        candidate[e] := entry[e].valid & entry[e].ready & !entry[e].mask;
        if candidate[e] & have_oldest then
          if entry[oldest].age > AGE_LIMIT & e != oldest then
            blocked := entry[e].kind = K_CAS &
                (entry[e].req.write != entry[oldest].req.write |
                 HOLD_OTHER_RANK & entry[e].req.rank != entry[oldest].req.rank) |
              (HOLD_ALL_OF_BANK | entry[e].kind = K_CAS) &
                (HOLD_BANK_OF_HIT | entry[oldest].kind != K_CAS) &
                entry[e].req.bank = entry[oldest].req.bank;
            if blocked then
              candidate[e] := false;
            endif;
          endif;
        endif;
        if candidate[e] & entry[e].kind = K_CAS then
          any_cas := true;
        endif;
      endfor;
      for e: entry_t do
        if candidate[e] & (!any_cas | entry[e].kind = K_CAS) &
           !(exists f: entry_t do
               candidate[f] & (!any_cas | entry[f].kind = K_CAS) & older[f][e]
             endexists) then
          granted := true;
          grant := e;
        endif;
      endfor;
    endif;

    -- Check order at the column command
    if granted then
      grant_kind := entry[grant].kind;
      grant_req := entry[grant].req;
      grant_rank := entry[grant].target;
      if grant_kind = K_CAS then
        for f: entry_t do
          assert !order_before[grant][f] "overlapping requests leave out of order";
        endfor;
      endif;
    endif;

    -- Register ready and row-hit flags with one cycle of look-ahead. A bank
    -- open on the other rank is a row miss, and its PRE goes to that rank.
    next_entry := entry;
    for e: entry_t do
      if entry[e].valid then
        alias req: entry[e].req; b: bank[entry[e].req.bank] do
        if b.open then
          if b.rank = req.rank & b.row = req.row then
            next_entry[e].kind := K_CAS;
            next_entry[e].ready := b.cas_wait <= 1 &
              (req.write & wr_wait[req.rank] <= 1 | !req.write & rd_wait[req.rank] <= 1);
          else
            next_entry[e].kind := K_PRE;
            next_entry[e].ready := b.pre_wait <= 1;
          endif;
          next_entry[e].target := b.rank;
        else
          next_entry[e].kind := K_ACT;
          next_entry[e].ready := b.act_wait <= 1 & act_wait[req.rank] <= 1;
          next_entry[e].target := req.rank;
        endif;
        endalias;
        if exists f: entry_t do entry[e].dep[f] endexists then
          next_entry[e].ready := false;
        endif;
        next_entry[e].age := age_up(entry[e].age);
      endif;
      next_entry[e].mask := false;
    endfor;

    -- Advance the timers
    next_bank := bank;
    for b: bank_t do
      next_bank[b].act_wait := decrement(bank[b].act_wait);
      next_bank[b].cas_wait := decrement(bank[b].cas_wait);
      next_bank[b].pre_wait := decrement(bank[b].pre_wait);
    endfor;
    for r: rank_t do
      act_wait[r] := decrement(act_wait[r]);
      rd_wait[r] := decrement(rd_wait[r]);
      wr_wait[r] := decrement(wr_wait[r]);
    endfor;

    -- Apply the grant to the bank state in the same cycle
    hold := false;
    if granted then
      alias gb: next_bank[grant_req.bank] do
      switch grant_kind
      case K_CAS:
        assert gb.open & gb.rank = grant_req.rank & gb.row = grant_req.row
          "grant of a column command to a row that is not open";
        for r: rank_t do
          if grant_req.write & r = grant_rank then
            rd_wait[r] := max_timer(rd_wait[r], load_after(T_WTR));
            wr_wait[r] := max_timer(wr_wait[r], load_after(T_CCD));
          elsif grant_req.write then
            rd_wait[r] := max_timer(rd_wait[r], load_after(T_CCD));
            wr_wait[r] := max_timer(wr_wait[r], load_after(T_WWD_RANK));
          elsif r = grant_rank then
            rd_wait[r] := max_timer(rd_wait[r], load_after(T_CCD));
            wr_wait[r] := max_timer(wr_wait[r], load_after(T_RTW));
          else
            rd_wait[r] := max_timer(rd_wait[r], load_after(T_RRD_RANK));
            wr_wait[r] := max_timer(wr_wait[r], load_after(T_RTW));
          endif;
        endfor;
        if grant_req.write then
          gb.pre_wait := max_timer(gb.pre_wait, load_after(T_WR));
        else
          gb.pre_wait := max_timer(gb.pre_wait, load_after(T_RTP));
        endif;
      case K_ACT:
        assert !gb.open "grant of an ACT to an open bank";
        gb.open := true;
        gb.rank := grant_req.rank;
        gb.row := grant_req.row;
        gb.cas_wait := max_timer(gb.cas_wait, load_after_act(T_RCD));
        gb.pre_wait := max_timer(gb.pre_wait, load_after_act(T_RAS));
        act_wait[grant_rank] := max_timer(act_wait[grant_rank], load_after_act(T_RRD));
        hold := true;
      case K_PRE:
        assert gb.open & gb.rank = grant_rank "grant of a PRE to a closed bank";
        gb.open := false;
        undefine gb.rank;
        undefine gb.row;
        gb.act_wait := max_timer(gb.act_wait, load_after(T_RP));
      endswitch;
      endalias;

      -- Mask for one cycle the flags that this grant made stale
      for e: entry_t do
        if entry[e].valid then
          if MASK_BY_KIND then
            switch grant_kind
            case K_CAS:
              next_entry[e].mask := next_entry[e].kind = K_CAS |
                entry[e].req.bank = grant_req.bank;
            case K_ACT:
              next_entry[e].mask := true;
            case K_PRE:
              next_entry[e].mask := entry[e].req.bank = grant_req.bank;
            endswitch;
          else
            next_entry[e].mask := grant_kind != K_PRE |
              entry[e].req.bank = grant_req.bank;
          endif;
        endif;
      endfor;

      -- Retire the entry at its column command
      if grant_kind = K_CAS then
        next_entry[grant].valid := false;
        undefine next_entry[grant].req;
        undefine next_entry[grant].age;
        next_entry[grant].ready := false;
        undefine next_entry[grant].kind;
        undefine next_entry[grant].target;
        next_entry[grant].mask := false;
        for f: entry_t do
          next_entry[f].dep[grant] := false;
          next_entry[grant].dep[f] := false;
          older[grant][f] := false;
          older[f][grant] := false;
          order_before[f][grant] := false;
          order_before[grant][f] := false;
        endfor;
        reg_before[grant] := false;
      endif;
    endif;

    -- Track how long the oldest entry waits past its age limit
    if have_oldest & entry[oldest].age > AGE_LIMIT &
       !(granted & grant = oldest & grant_kind = K_CAS) then
      assert starve < STARVE_BOUND "oldest entry starved past its age limit";
      starve := starve + 1;
    else
      starve := 0;
    endif;

    -- Allocate the request register into the lowest free entry
    alloc := false;
    free_now := 0;
    for e: entry_t do
      if !entry[e].valid then
        free_now := free_now + 1;
        if !alloc & reg_valid then
          alloc := true;
          slot := e;
        endif;
      endif;
    endfor;
    if alloc then
      next_entry[slot].valid := true;
      next_entry[slot].req := reg;
      next_entry[slot].age := 1;
      next_entry[slot].ready := false;
      next_entry[slot].kind := K_ACT;
      next_entry[slot].target := reg.rank;
      next_entry[slot].mask := false;
      for f: entry_t do
        next_entry[slot].dep[f] := entry[f].valid & overlap(reg, entry[f].req) &
          !(DEP_SKIPS_GRANTED & granted & grant = f & grant_kind = K_CAS);
        older[f][slot] := next_entry[f].valid;
        older[slot][f] := false;
        order_before[slot][f] := reg_before[f];
        reg_before[f] := false;
      endfor;
      reg_valid := false;
      undefine reg;
    endif;
    entry := next_entry;
    bank := next_bank;

    -- Accept a request at this edge
    accept := offered & req_ready;
    if accept then
      assert !reg_valid "request register overwritten";
      for f: entry_t do
        reg_before[f] := entry[f].valid & overlap(incoming, entry[f].req);
      endfor;
      reg_valid := true;
      reg := incoming;
    endif;

    -- Register req_ready for the next cycle
    if READY_COUNTS_REGISTER then
      if alloc then
        free_now := free_now - 1;
      endif;
      req_ready := !reg_valid | free_now >= 1;
    else
      req_ready := free_now >= 1;
    endif;

    -- Drive the command register and the ACT-2 slot
    if leaving.valid & leaving.kind = K_ACT then
      act2 := true;
      act2_rank := leaving.rank;
      act2_bank := leaving.bank;
    else
      act2 := false;
      undefine act2_rank;
      undefine act2_bank;
    endif;
    if granted then
      command.valid := true;
      command.kind := grant_kind;
      command.rank := grant_rank;
      command.bank := grant_req.bank;
      command.row := grant_req.row;
      command.write := grant_req.write;
    else
      command.valid := false;
      undefine command.kind;
      undefine command.rank;
      undefine command.bank;
      undefine command.row;
      undefine command.write;
    endif;
    elapse_dram();
  end;

rule "cycle without a request"
  true
==>
var
  nothing: request_r;
begin
  undefine nothing;
  cycle(false, nothing);
end;

ruleset k: rank_t; b: bank_t; r: row_t; w: boolean do
  rule "cycle with a request"
    OFFER_WRITES | !w
  ==>
  var
    incoming: request_r;
  begin
    incoming.rank := k;
    incoming.bank := b;
    incoming.row := r;
    incoming.write := w;
    cycle(true, incoming);
  end;
end;
