Stage rules that follow the content of their inputs
===================================================

Each stage database used to depend on the dates of its scripts and of the RTL. A checkout gives
every file a new date, so a fresh checkout over a kept build folder redid synthesis and every
layout stage even where nothing had changed.

Every stage now depends on stamps under ``$FLOW_DIR/stamps``, beside the databases, and on the
database of the stage before it. A file stamp holds the SHA-256 of one input and a value stamp
holds the value of one variable. ``flow/stamp.sh`` rewrites a stamp only when its content
differs, so the stamp's date moves with a change of content and not with a new date of the
input. Make reads the stamp's date again after the recipe and reruns nothing behind a stamp that
kept its date. The stamp recipes carry ``+``, so ``make -n`` runs them too and lists only the
stages whose inputs really changed.

The inputs of each stage are found from its script in ``flow/``, with every script that it
sources from its own folder at any depth and every hook that those scripts call. The shared inputs
are ``flow/setup.tcl``, ``flow/settings.tcl``, the layout SDC with the files that it sources, and
the setup hook. The hand lists had drifted: placement and the clock tree sourced
``flow/clone_inputs.tcl`` without depending on it, and no stage depended on its hooks. Synthesis depends on the RTL files, its SDC
files and its script, and on the value of the RTL file list in place of the whole
``design.json``. The variables stamped are ``THREADS`` and ``PLATFORM_DIR`` for every stage, the
RTL file list for synthesis, ``SYNTH_NETLIST`` and ``CORE_OUTLINE`` for the floorplan, and
``PLACEMENT_SEED`` for placement. An input that has gone away stops make with
``missing input: NAME`` even where its old stamp is still there.

Demonstration
-------------

The run used a clone of the repository with these changes copied over it, with ``FLOW_DIR`` set
to a scratch folder and ``THREADS=4``. ``make place`` built synthesis, the floorplan and the
placement in 227 s.

After ``touch flow/place.tcl rtl/tde_blend.sv``, ``make -n place`` printed eight stamp checks and
no stage command. Four of them were::

    sh flow/stamp.sh $FLOW_DIR/stamps/file/rtl/tde_blend.sv file rtl/tde_blend.sv
    sh flow/stamp.sh $FLOW_DIR/stamps/value/THREADS value '4'
    sh flow/stamp.sh $FLOW_DIR/stamps/file/flow/place.tcl file flow/place.tcl
    sh flow/stamp.sh $FLOW_DIR/stamps/value/PLACEMENT_SEED value ''

``make place`` then printed nothing and returned in 0.6 s, and the dates of ``synth.v``,
``2_floorplan.odb`` and ``3_place.odb`` were unchanged.

The clone was then deleted and made again, with the changes copied over it, on the same build
folder. ``make -n place`` printed 38 stamp checks and no stage command. ``make place`` printed
nothing and returned in 1.2 s, with the three dates unchanged. A clone of the previous rules on
the same build folder lists synthesis, the floorplan and placement for ``make -n place``, and
synthesis with all seven layout stages for ``make -n finish``.

A comment line was added to ``flow/place.tcl``. ``make -n finish`` printed the lines below, given
here without the stamp checks and the ``mkdir`` lines, and with each stage command replaced by the
recipe line of ``flow/flow.mk`` that printed it::

    input changed: flow/place.tcl
    $(call run_stage,place)
    input stamped: flow/cts.tcl
    input stamped: tools/hooks/cts.tcl
    $(call run_stage,cts)
    input stamped: flow/groute.tcl
    $(call run_stage,groute)
    input stamped: flow/route.tcl
    $(call run_stage,route)
    input stamped: flow/eco.tcl
    $(call run_stage,eco)
    input stamped: flow/finish.tcl
    $(call run_stage,finish)

Synthesis and the floorplan are not in the list. The stages from the clock tree on had never been
built in this folder, hence their first stamps. ``make place`` then ran placement alone in 111 s.
``synth.v`` and ``2_floorplan.odb`` kept their dates.

With ``flow/clone.tcl`` moved away, ``make -n place`` failed::

    missing input: flow/clone.tcl
    make: *** [flow/stamps.mk:14: $FLOW_DIR/stamps/file/flow/clone.tcl] Error 1

Stages that ``make place`` reruns, or that ``make -n place`` lists where the date rules were
only dry-run:

=============================================== ==================================== ==========================
Case                                            Date rules                           Stamp rules
=============================================== ==================================== ==========================
new clone over the kept build folder            synthesis, floorplan, placement      none (1.2 s)
``touch`` of ``flow/place.tcl`` and an RTL file not run                              none (0.6 s)
comment added to ``flow/place.tcl``             not run                              placement (111 s)
=============================================== ==================================== ==========================

Limits
------

A dry run updates the stamps that it checks. A change seen by ``make -n`` counts as a change even
where it is undone before the next build, so that stage then runs once more. The run showed this
with ``make -n place PLACEMENT_SEED=2`` followed by ``make -n place``, which both list placement.

The first build after this change over an existing build folder finds no stamps, so every stage
runs once. After a checkout every input is newer than its stamp, so each make call hashes those
inputs again, which takes about a second in all.

The platform files and ``/opt/signoff/sdc.tcl``, which the stream constraints source, are not
hashed, and only the value of ``PLATFORM_DIR`` is stamped. Changes to the recipes and the make
includes are not tracked. The views rule is unchanged and still follows dates. Only synthesis,
the floorplan and placement were run here. The later stages were listed by ``make -n`` alone,
and the GDS, the picture and CI were not run.
