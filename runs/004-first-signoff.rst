First whole sign-off of the 770 MHz layout
===========================================

Run ``full1``: the flow at commit df4fb8e (RTL frozen at 8bd4c16) built by ``make final views picture`` with 8
threads in 2 min 44 s, then ``signoff run signoff/snipefly_tob.toml -j 8`` in 30 min. Verdict SIGNOFF FAIL: 24
checks passed; mutants, structure, drc and record failed.

Main figures: setup slack +162.7 ps at SS and hold slack +0.9 ps at FF at 1.298 ns; clock latency 332 ps,
skew 22 ps, clock slew 27.6 ps at TT, port skew 10.1 ps; power 63.4 mW of which 46.1 mW is the macros' stated
power; static IR drop 2.67% (18.7 mV); 60,886 cells at synthesis and 71,480 placed (fill aside), 51.1% of the
228.15 um square core; 846 mm of signal wire on M2 to M7; no router violation; lines 99.3%, branches 99.0%.
The project's clock script read 306 to 348 ps of insertion and 42 ps of skew at SS on the same build, and 1.08%
SLVT cells.

Failures and what followed:

- ``structure``: 20 constant outputs (release bits 19 to 0) and 58 unread inputs (the reserved bits of the order,
  print and state formats), as the interface defines them. Both are listed under ``[[allow]]`` with the reason.
- ``drc``: ``rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' ... stock blocks have none``, all at
  fakeram signal pins. The router ends an M4 wire at the pin centre, so its tip lies 24 nm from the macro's M4
  supply stripe, and the fakeram abstract itself puts the pin 24 nm from that stripe. A trial on the same layout
  with the wire ends pulled back 16 nm (``scripts/trim_pin_tips.py``) kept routing clean (6 of 6) but left the
  same 102 markers, which showed that the abstract's own shapes carry them. The GDS merge now leaves the fakeram
  cells empty, as the kit ships no layout for them, and keeps the pulled-back wire ends.
- ``mutants``: 23 of 30 caught (bar 26); the control draw passed. Survivors lie mostly in the store's patch
  queues and record buffer, the band-reject FIFO pointer and the ack merge. They stay open for better tests.
- ``record``: there was no ``runs/signoff.csv`` yet.
