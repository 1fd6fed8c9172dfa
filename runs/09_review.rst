Run 09: more DRC windows and mutants on the release databases
==============================================================

Sign-off samples two of its checks. DRC runs on a random fifth of the die's
windows, and the mutant check draws 30 mutants over the RTL and 20 more in
control logic. This run drew more of both with ``--seed`` on the databases
and netlists of run 08, which it left unchanged. One mutant of the second
draw was visible at the ports and missed by the testbench, so the bench was
extended (27f443f), and the function checks of all three configurations ran
again with it.

DRC
---

``signoff run ... --only drc --seed N`` ran with seeds 2 to 30 on the final
revision (``pfe_eco2``) and 2 to 9 on the base, 55 windows of 10 um each.
Every draw passed::

   PASS  drc          3 of 3 items passed, 424 s
         note: the deck ran on 55 of the die's 273 windows; --seed draws others

With the sign-off run's own draw, the final revision has had thirty draws
and the base nine. By the position of each window's contents, the first
twelve draws on the final revision covered 183 of the 273 windows, and all
thirty covered 210 (the base's nine, 175). They cover nearly all of the
standard-cell area west of the macro stacks. The windows that no draw
reached lie mostly over the eastern macro stacks and the east strip, which
the sampler seldom takes, so those stay unchecked. Map of the final
revision's windows after thirty draws, north at the top and west at the
left (``#`` drawn at least once)::

   #.#.########........#
   ################..#.#
   #####.##########....#
   ###############......
   ################.#...
   #################.###
   ###############.#####
   ##################.#.
   ###########.#..###.##
   ##################...
   ########.#####.#.....
   #.#..#########....#..
   #.#.##########..#....

Mutants
-------

======== ============== ========== ======= ==========================================
Draw     Configuration  All        Control Survivors
======== ============== ========== ======= ==========================================
seed 1   all three      29 of 30   20 / 20 23: term load in the first reset cycle
seed 2   base           29 of 30   19 / 20 1: FIFO fullness, 95: abort write in reset
seed 3   base           29 of 30   20 / 20 28: term load in the first reset cycle
seed 2   both ECOs      30 of 30   19 / 20 95 (new bench; the first ECO's 1 caught)
======== ============== ========== ======= ==========================================

The seed 3 draw ran on the earlier bench, and it also set 15 mutants aside by
the tool's rule (idle RAM pins, unused reads, scan mode) and drew others.

Survivor 1 of the second draw drops the write in flight from the FIFO's
fullness count (``rows_used`` in ``pfe_host_fifo``), so a write past the
128th row is allowed. The long stops of the back-pressure run do fill the
FIFO with back-to-back writes, and the mutant then overwrites an unread row,
but that row is always the one already held in the host output register,
which the host never reads again. Only a host reset rewinds the read side to
that row. The host reset run now stops the host just after a trailer, fills
the FIFO from stride-8 pages in which every record qualifies, and resets the
host side alone, so the first row of the next packet is sent again from the
FIFO. The mutant then fails that run with one wrong beat in each of its two
passes, and the second draw catches 30 of 30.

The other survivors cannot be seen at the ports.

- 23 and 28 let a term take a program beat in the first cycle of a core
  reset. The same edge clears the product masks, and masks are set again
  only by payload beat 3 of a new program, after its beat 0 has rewritten
  that term in every lane. No term field from before a core reset is visible
  at the ports. The scan chains would show it, and the RTL has none.
- 95 lets the abort trailer be written while the core is in reset. That can
  only happen in the first cycle of a core reset with an abort owed and the
  FIFO ready. In that cycle the FIFO's write strobe is held off by the reset
  and the reset branch keeps the abort owed, so the trailer goes out after
  the reset as it does without the mutant. The one-cycle pulse on the next
  write reaches only the ready flop, which ``core_busy`` masks through the
  reset.

For 95 and 23 a scenario that reaches the condition was simulated outside
the repository, and every port matched the unmutated design in every cycle.
28 is the same change as 23 in another term, and was not simulated so.

Function checks with the new bench
----------------------------------

``--only bench,gatesim,coverage,mutants`` on each configuration, with the ECO
source trees made again from the new bench and the unchanged patches (both
applied with no fuzz):

============== ======== ======== ======================= ========================
Configuration  Bench    Gatesim  Coverage                Mutants (seed 1)
============== ======== ======== ======================= ========================
pfe            16 of 16 24 of 24 100% lines and branches 29 of 30, 20 of 20
pfe_eco1       16 of 16 24 of 24 100% lines and branches 29 of 30, 20 of 20
pfe_eco2       16 of 16 24 of 24 100% lines and branches 29 of 30, 20 of 20
============== ======== ======== ======================= ========================

The bench figures are unchanged (1000 beats per kcycle, 978.4 at random
selectivity for the base and 996.1 after the first ECO). All twelve runs of
the base bench take about 1 s together, and the host reset run 0.10 s.

Full sign-off with the new bench
--------------------------------

The whole sign-off then ran again at f88e6c2, in a clone with a copy of run
08's build folder and the locked limits beside it, one ``make signoff-one``
a configuration at 5 threads each, so that every check read the new bench
and run 08's unchanged databases. The ``record`` check, which ``--record``
had left out in run 08, compared each run's main figures with
``runs/signoff.csv`` and passed::

   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pfe_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Our own scripts passed after each configuration, as in run 08.

What was not run
----------------

- No layout was rebuilt. ``make signoff`` from a clean checkout ran last at
  8fb6e72 (run 08), before the bench change, and the full sign-off above
  read that run's databases.
- Mutant draws beyond seed 3 on the base and seed 2 on the ECOs.
