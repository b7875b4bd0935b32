STATUS[1] faults and the 800b chain cut
=======================================

Release 1.5 left two things unchecked (run record *Release 1.5*, Not run or not checked). Three STATUS[1]
checks of the 800c bench had never been seen failing, and the branch of the 800b chain cut for a chain that
would end on a synchronizer's first stage had never run. Both are now shown working. The RTL, the bench and
the layouts are unchanged.

STATUS[1] faults
----------------

The five earlier 800c faults stop at an earlier STATUS[1] check, so the checks after a core reset, in the
``cfg_clk`` sweep behind a held release and against a racing write never came into play. Each of three new
faults keeps STATUS[1] right up to one of these checks:

======================================= ================================================= ==========
fault                                   STATUS[1] reads                                   run failed
======================================= ================================================= ==========
``status_kept_by_core_reset``           a flag of its own that the write sets and the     regs
                                        load clears but the core reset leaves
``status_cleared_by_withdrawn_write``   0 after a SEQUENCE write whose request falls      reset_cfg
                                        before ``reg_ack``, although the value waits
``status_load_beats_write``             a flag of its own in which the load wins over a   regs
                                        write served in the same cycle
======================================= ================================================= ==========

The failing lines::

    status_kept_by_core_reset  +test=regs  BENCH FAIL test=regs cycle=42715 time=55444000: core reset after a
        write not in effect: STATUS read 00000003, expected 00000001
    status_cleared_by_withdrawn_write  +test=reset_cfg +seed=4  BENCH FAIL test=reset_cfg cycle=15342
        time=19914000: cfg reset 0 cycles into a SEQUENCE write behind a held release: STATUS read 00000001,
        expected 00000003
    status_load_beats_write  +test=regs  BENCH FAIL test=regs cycle=28254 time=36674000: release behind the
        load shows 5803b22f, transfer 3 cycles after the anchor: STATUS read 00000001, expected 00000003

Each fault passes the other two runs. The bench stops at its first failing check, so every check ahead of
these lines passed. A scratch build of each case that printed every STATUS check it passed listed 66, 24 and
22 of them ahead of the failing one. The last ones passed before each failure were these:

- ``status_kept_by_core_reset``: ``written while a release waits ahead of a core reset, read 00000003``, after
  ``core reset after a write, read 00000001``.
- ``status_cleared_by_withdrawn_write``: ``SEQUENCE write taken down by a cfg reset while another waits, read
  00000003``, after ``cfg reset after the core served a SEQUENCE write, read 00000003``.
- ``status_load_beats_write``: ``first write ahead of a transfer 3 cycles after the anchor, read 00000003``,
  after ``release behind the load shows 580289f4, transfer 2 cycles after the anchor, read 00000003``.

Two faults read a flag of their own in the gate, because the pending flag also selects SEQUENCE's value, and a
fault in it would show in SEQUENCE first. The flag of ``status_kept_by_core_reset`` has no reset, so the fault
relies on the two-state start at 0 of the fault runs. In a four-state simulation it would read X at the first
STATUS read and fail earlier.

A first version of ``status_cleared_by_withdrawn_write`` sampled its condition (``cfg_request`` high with
``reg_req`` and ``reg_ack`` low) on ``clk`` and passed every run. In the simulator ``cfg_request`` falls at
the same ``cfg_clk`` edge at which the requester drops ``reg_req``, so no ``clk`` edge saw that state. The
fault now records the withdrawn write in a ``cfg_clk`` register.

``make faults-800c FAULT_JOBS=2`` on the RTL with the product code in ID[15:8] passed (exit 0). The patched RTL
passed all three runs, and the unpatched RTL and all eight faults failed at least one, with the same lines as
in a run before the product code came in::

    patched                        +test=regs                 BENCH PASS
    patched                        +test=reset_core +seed=3   BENCH PASS
    patched                        +test=reset_cfg +seed=4    BENCH PASS
    faults 800c: 10 cases, 2 side by side, 959 s

Chain cut at a synchronizer's first stage
-----------------------------------------

The 800b stage cuts the joint order of the seven ``clk`` chains every 2,165 flops. In release 1.5's 800b
layout the two ``clk`` first stages, ``u_core_rst_sync.stage1`` and ``u_regport.u_request_sync.stage1``,
stand at places 3,520 and 3,533 of that order, so no cut landed on them. Their places follow the placement,
so a later layout can put one at a cut, and the branch stays.

The cut is now a procedure of the stage script, unchanged otherwise. ``make chain-cut-check-800b`` loads the
800b database, takes the script's procedures, cuts the built chains again, moves the first of the two stages to
the end of chain 0 in memory and cuts once more. On a copy of release 1.5's 800b database it took 1.3 s and
0.8 GB::

    eco-800b: 0 scan pins rewired for chains of 2165
    chain_cut_check: u_core_rst_sync.stage1$_DFF_P_ moved from place 3520 to place 2165, the end of chain 0
    eco-800b: 5 scan pins rewired for chains of 2165
    chain_cut_check: chain 0 ends u_store.u_live.g_row\[46\].bits\[9\]$_SDFFE_PP0P_, u_core_rst_sync.stage1$_DFF_P_, u_store.u_live.g_row\[46\].bits\[6\]$_SDFFE_PP0P_
    chain_cut_check: PASS, a cut at u_core_rst_sync.stage1$_DFF_P_ ends chain 0 on the flop ahead of it

The first cut gives the same seven chain lines as the ``release15`` stage log. With a copy of the stage
script without the swap, the check fails::

    chain_cut_check: FAIL, chain 0 ends on u_core_rst_sync.stage1$_DFF_P_; u_core_rst_sync.stage1$_DFF_P_ is not next to last in chain 0; chain 0 does not end on the flop that stood ahead of u_core_rst_sync.stage1$_DFF_P_

Not run or not checked
----------------------

- ``make eco-800b`` did not run with the procedure. The check shows that the procedure reproduces the
  released chains, but not a whole stage run.
- The swap moves the first stage one place back. If the flop ahead of it were the other first stage, the chain
  would still end on a first stage. The two stand 13 places apart in this layout, and the check does not try
  that case.
- The new faults ran in Verilator only.
