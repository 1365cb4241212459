R23: the top's timing views with check tables
==============================================

The top's Liberty views for the chip gave each input one scalar setup and one scalar hold value without the
derates, as OpenSTA's ``write_timing_model`` writes them. The view step of the partition already replaced those
scalars by tables over the input transition with the derates in them. This run takes that step to the top.

What changed
------------

- ``flow/common/view_checks.tcl`` reads the clock of each input's check arcs from their ``related_pin`` and puts
  the input at its plain input delay against that clock, where it used ``core_clk`` for every input. It checks
  the scalar plus the plain slack per clock and check kind, and it stops if one input has check arcs to two
  clocks. A list of inputs may keep their scalars; the step stops if one of them has no check arc.
- ``flow/ris_top/views.tcl`` calls the step after ``write_timing_model``, with the two resets kept as scalars,
  and writes a check report for each corner. ``top-views`` depends on the step's file.

How it was run
--------------

Each corner's view session ran in a session of its own with four threads, on R22's final database and SPEF (R20's
build folder), into a scratch folder. The first attempt stopped as the step should: ``apb_rst_n`` has recovery
arcs to both ``core_clk`` and ``apb_clk`` (``FLW-0973``). Both resets are bounded by ``set_max_delay`` from the
pin in the SDC, not by an input delay against a clock, so they keep their scalars; the second attempt passed at
all three corners:

.. code-block:: text

   corner    worst setup/hold slack   arcs tabulated   largest setup at 5/80/320 ps   largest hold at 5/80/320 ps
   slow         11.7 / 15.5 ps          1,948          89.46 / 104.64 / 135.34        626.33 / 611.44 / 590.12
   fast        208.8 /  4.4 ps          1,948          29.02 /  38.43 /  60.03        368.86 / 359.52 / 349.37
   typical     147.5 / 12.1 ps          1,948          51.37 /  64.07 /  90.97        459.23 / 444.82 / 433.05

The 1,948 arcs are a setup and a hold arc, each for a rising and a falling input, on 487 of the 489 inputs with
check arcs; the other two are the resets. For ``s_axis_tvalid`` at the slow corner the scalar hold values were
570.2 ps (rising) and 582.9 ps (falling), and the tables give 613.0 and 623.5 ps at 5 ps: the 5% derates on the
block's clock insertion of about 0.7 ns make up most of the 43 ps. The three views read into OpenSTA without
an error.

The partition's views were written again with the changed step from R20's partition database (four threads, where
the flow uses eight): the three Liberty views, the LEF and the check reports are byte for byte those of the build,
so the change leaves the partition, and the top that is built on its views, as they were.

Not checked: the top's views against flat timing of a chip, which does not exist here, and the resets' arcs,
which carry no derates.

A second draw of DRC windows
----------------------------

Beside the view sessions, ``signoff run --only drc --seed 3`` (four threads, 49 min) read R22's top GDS in another
draw of 398 of the die's 1,988 windows: PASS, 3 of 3 items, with the note that 179,118 markers lie in 15 rules
that stock blocks break too and are not judged, as in the default draw. The two draws together still leave windows
that the deck has not read.
