==================================================
signoff-2: second whole sign-off of A0
==================================================

The second whole run took the fixes of signoff-1 (hold margin, reset port buffer, bump arrays by
the regfiles, regfile straps) on the RTL of that time. Its verdict was SIGNOFF FAIL with 22 checks
passed and IR drop the one failure outside the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup WNS, SS func
     - +46.4 ps
     - +53.2 ps
   * - Hold WNS, FF func
     - -1.07 ps
     - +0.5 ps
   * - IR drop VDD / VSS
     - 4.11% / 4.28%
     - under 3% / 3.25%
   * - Clock skew, port skew
     - not kept
     - 35.5 ps, 18.1 ps
   * - Power at TT, workload
     - not kept
     - 117.2 mW, 104.4 mW of it in macros
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The VSS drop now peaks at a record bank of filter 1, 22.7 mV at (118.5, 21.9) um::

    drop/VSS  3.2479 % (at most 3), 22.7 mV at filter[1].filter_unit.g_bank[1].u_bank.memory

The sign-off charges each macro its Liberty power plus the specification's figure for it (a
256x64 RAM 5.9 mW against 3 mW, a regfile 7.1 mW against 1.5 mW), so the macros draw 104 mW
where the plan counted 47. The grid over the RAMs (their M5 straps carry about 1 mA each) is the
next step.

Open by the pending list: the bench (``test=slot_races``, the RTL's issue rate), coverage and
mutants behind it, gatesim (the same run), structure (the allow list was added after the run
began) and record.
