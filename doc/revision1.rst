Metal revision 1
================

These are the notes of revision 1's change: sub-word reads and the
``REVISION`` field (specification, Revision 1), made in metal on release 1.3's
routed tops. The RTL change is ``eco/rtl.patch``, applied by ``make
eco-sources`` to a copy of ``rtl/``, and the model and bench changes are the
patches below.

Release 1.6 folds revision 1 into the base layers of a full mask set.
``toa_combiner`` and ``toa_combiner_1200`` are synthesized from revision 1's
patched RTL and laid out anew, as the derivative is, and their sign-off
configurations read revision 1's design file, with the patched model and
bench below. ``make eco-sources`` writes those copies for every top at the
head, and CI still runs ``make eco-cross-runs``. The ECO'd levels
``toa_combiner_eco1`` and ``toa_combiner_1200_eco1`` and their sign-off
configurations live at release 1.4's commit 768acc3, from which ``make
released-layouts`` rebuilds them and compares their DEF and GDS with the
released checksums. The rest of these
notes is the history of release 1.4. ``make eco``, the ECO'd levels'
sign-off, ``make check-eco-base``, ``make eco-drc-windows`` and the package of
revision 1 are run at that commit.

ECO on the routed tops
----------------------

``make eco`` runs ``eco/revision1.tcl`` on the grade's finished base top and
writes the ECO'd top's database, DEF, netlist, SPEF, GDS and picture to
``build/toa_combiner_eco1/`` (``build/toa_combiner_1200_eco1/``). ``make
eco-synth`` resynthesises revision 1's RTL with the base's script and
settings for sign-off's equivalence check. The specification's Metal
revision 1 section gives the gates, the ties and the layers, and run record
r34 the spares used, the routing, the timing and the sign-off figures. The
script prints every gate with its spare and place, and every pin connection
that it cuts or makes, and the hand-off package's change list is read from
those lines.

At release 1.4, ``make signoff`` built and signed off the partition, the base
top and the ECO'd top of the grade, checked the partition and base top DEFs
against release 1.3's checksums (``make check-eco-base``) and ran the project
checks on the ECO'd top. ``make eco-drc-windows`` ran the DRC stand-in on the
ECO'd top's windows that hold a changed wire and on its never-drawn windows
over the partitions (run record r35).

Model and testbench
-------------------

Revision 1's reference model and testbench are the locked model and bench of
release 1.3 with two patches, ``eco/model.patch`` and ``eco/bench.patch``.
``make eco-sources`` copies ``tb/`` to ``build/eco1/tb/`` and applies them
without fuzz, beside the RTL copy in ``build/eco1/rtl/``, and the design file
of ``toa_combiner_eco1`` and ``toa_combiner_1200_eco1`` names both copies as
its bench and model. The base level keeps the locked files, so a later fix in
``tb/`` reaches both levels, and a fix under a patched hunk stops the build.

The model differs from release 1.3's in five places, the first three
following the interface document (AHB-Lite slave and Register map) and the
last two the specification (Fabric reset and Calibration snapshot):

- A register is decoded from ``ahb_haddr[11:2]``, and a read of any size
  returns the register's whole word.
- A read is served as a byte at any address, a halfword at an even address or
  a word at a word address. A write is served only as a word at a word
  address. Every other transfer keeps the two-cycle ERROR response, as do
  unmapped addresses and writes of read-only registers.
- ``CONFIG`` reads 0x105, with ``REVISION`` 1 in bits 11:8 and
  ``INTERP_TAPS`` 5 in bits 2:0.
- An ERROR's first cycle steps to its second only while ``ahb_hready`` is
  low; with it high, the edge samples an address phase as any other.
- A core reset keeps the request's sequence number, which ``STATUS.COMMIT_SEQ``
  takes if the fabric acknowledges the withdrawn request.

Changed checks
~~~~~~~~~~~~~~

Every check of the locked bench stays as it was, except these four, which the
change makes wrong. The register-map checks run at the start of every run.

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Check
     - Runs
     - Release 1.3
     - Revision 1
   * - ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` against the model at every fabric edge
     - all 12
     - release 1.3's model
     - revision 1's model, the comparison itself unchanged
   * - ``CONFIG`` after reset
     - all 12
     - 0x005
     - 0x105
   * - ``CONFIG`` after both resets together
     - ``fabric_resets``
     - 0x005
     - 0x105
   * - Halfword read of ``SCALE`` after reset
     - all 12
     - ERROR
     - OKAY with 0x00000400

New checks
~~~~~~~~~~

The bench already holds its twelve runs, so the new checks go into existing
runs. Each sub-word read must give OKAY and the register's whole word, and
each refused transfer ERROR.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Check
     - Run
   * - ``REVISION``: ``CONFIG`` read as a byte at each lane, a halfword at each half and a word, each 0x105
     - all 12
   * - Refused transfers, each with write data of all ones (which would commit at ``CTRL``): writes of sizes 0, 1 and 3 to 7 to ``CTRL``, ``SCALE``, an offset and a last coefficient; reads of sizes 3 to 7 of ``CONFIG`` and a last coefficient; reads and writes at every size of 0x010, 0x0FC, 0x118 (past the last coefficient), 0x1FC, 0x200 and 0xFFC; writes at every size of ``STATUS`` and ``CONFIG``; sub-word writes at a byte and halfword offset; misaligned halfword and word reads
     - ``calibration``
   * - After the refused transfers, a word read of every register gives its known value, and ``STATUS`` shows no commit
     - ``calibration``
   * - Eight groups queued back to back: a word write, a byte read of the same register, a refused byte or halfword write of the inverted data, a halfword read, alternately on ``SCALE`` and on a chain's last coefficient; both reads give the new word
     - ``calibration``
   * - After a commit, every byte lane, both halves and the word, back to back, of ``CTRL`` (0), ``STATUS`` (0x00010000), ``CONFIG``, ``SCALE``, and for every chain its offset, one coefficient and its last coefficient
     - ``calibration``
   * - Three rounds of a ``CTRL`` write queued when the fabric side sees the snapshot request, with two sub-word reads of ``SCALE`` and one of ``CONFIG`` right behind it. A monitor in the bench must see a sub-word read in its address phase while the write waits, in every round
     - ``calibration``
   * - A byte read of a coefficient with its address phase at each of nine cycles from three before a fabric reset to five after it, a halfword read as the first access after release, then a byte read of ``COEF[k][K0]`` that must give its reset value 0x4000
     - ``fabric_resets``
   * - On a shared bus whose default slave answers every data phase that the block was not selected for, a fabric reset with the bus held ready, then at Q + 3, in the release ERROR's first cycle, a word read of ``CONFIG`` (OKAY with 0x105), a word write of ``SCALE`` (OKAY, and read back), an IDLE and a BUSY (each the zero-wait OKAY)
     - ``fabric_resets``
   * - A core reset 0 to 5 edges after the edge that takes beat 0 of measurement 1, 2 or 3 with a commit pending, then a read of ``STATUS``: the request's number with no commit pending, or the commit still pending with its number of before
     - ``core_resets``

Both patches keep the bench running in Verilator, which sign-off uses, and in
the simulator.

Cross-runs
~~~~~~~~~~

``make eco-cross-runs`` runs every bench run of the design file twice in the
simulator: revision 1's bench on the base RTL, and the locked bench on
revision 1's RTL. Both use copies under ``build/eco1/uncapped/`` with
``eco/uncapped.patch`` applied, which sign-off never reads. That patch removes
the stop at the tenth mismatch, names with each mismatch the transfer that
last entered its data phase and the fabric cycle it did, and gives the bench
its time unit. The bench that sign-off runs keeps the cap.

A run passes the judge (``eco/cross_runs.py``) only when it fails, ends with
its mismatch count, and every mismatch falls into one of two kinds:

- a failed check message of the expected set: for revision 1's bench on the
  base RTL, the new checks and the replaced ``CONFIG`` and halfword checks
  (the refused transfers must pass there, apart from the read-back of
  ``CONFIG`` and the shared-bus read of ``CONFIG``, whose value is revision
  1's); for the locked bench on revision
  1's RTL, only its ``CONFIG`` checks and its halfword refusal;
- a comparison of the slave's outputs with the model within two fabric edges
  of a transfer whose response differs between the revisions, which is a read
  of a mapped register as a byte or an aligned halfword, or a served read of
  ``CONFIG``. Two edges cover the ERROR response.

``make eco-cross-runs-case`` ties ``REVISION`` onto every register's read data
(``tests/cases/eco_cross_runs_revision_everywhere.patch`` on revision 1's RTL),
and the judge must refuse the locked bench's runs on it.

Results
~~~~~~~

The runs below were made on the patches of commit 09a6fff and the make rules
of commit da9803e, with at most four cores for each tool.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``signoff run signoff/toa_combiner_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/eco1_bench/function``
     - lock, design, bench (16 of 16), coverage and mutants PASS; SIGNOFF PARTIAL, as for any ``--only`` run. ``bench_measurement_cycles`` 2,374.
   * - Coverage of the same run
     - 100% of lines (525 of 525), 99.1% of branches (229 of 231); the two uncovered branches are release 1.3's (``toa_detector.sv`` line 101, ``toa_tap_buffer.sv`` line 24)
   * - Mutants of the same run, release draw
     - 28 of 30 over all modules and 19 of 20 in control logic, with one proved equivalent. The survivors are release 1.3's 7, 29 and 97 in modules that the change does not touch, which ``make prove`` shows equal at the ports (runs r11 and r17, not run again here). Mutants 5 and 103 in the slave and 16, 95 and 109 in the register file are caught.
   * - ``signoff run signoff/toa_combiner.toml --only design,bench -j 4 --out build/eco1_bench/base``
     - design and bench PASS with the locked bench on the base RTL; ``bench_measurement_cycles`` 2,374
   * - Revision 1's bench on revision 1's RTL in the simulator, all 12 runs
     - BENCH PASS in every run
   * - ``make eco-cross-runs``, revision 1's bench on the base RTL
     - ``cross-runs: PASS revision1-on-base, 12 of 12 runs fail where expected``; 39 mismatches in nine runs, 43 in ``random`` with seed 6, 155 in ``fabric_resets`` and 1,002 in ``calibration``
   * - ``make eco-cross-runs``, the locked bench on revision 1's RTL
     - ``cross-runs: PASS locked-on-revision1, 12 of 12 runs fail where expected``; 6 mismatches in ten runs, 8 in ``fabric_resets`` and 9 in ``random`` with seed 6
   * - ``make eco-cross-runs-case``
     - ``cross-runs: FAIL locked-on-revision1, 0 of 12 runs fail where expected``, so the case is refused

The six mismatches of a locked run on revision 1's RTL come from two
transfers at its start. The read of ``CONFIG`` gives two (the read data and
the check), and the halfword read of ``SCALE`` gives four (three comparisons
over the two edges of the model's ERROR response, and the check). The
``fabric_resets`` run reads ``CONFIG`` once more, and the ``random`` run with
seed 6 makes one byte read of ``SCALE`` more (three comparisons). From the workload run:

.. code-block:: text

   BENCH FAIL workload: CONFIG reads 00000105 ... after read 008 size 2 at fabric cycle 16
   BENCH FAIL workload: ahb_hreadyout is 1, model 0 ... after read 00c size 1 at fabric cycle 37
   BENCH FAIL workload: a halfword read was not refused ... after read 00c size 1 at fabric cycle 37

With the halfword read served, each run of revision 1's bench counts one ERROR
response fewer at its start than release 1.3's (3 against 4 in most runs).
The bench was not run on the ECO's netlists here, since sign-off's gatesim
check on the ECO'd tops belongs to the ECO's own sign-off run, and the
function checks of ``toa_combiner_1200_eco1`` were not run apart, since it
names the same design file, bench and RTL.
