The project's own checks seen to fail
=====================================

Every check that the project writes must be seen to fail once on a bad input.
This record lists the bad inputs for the checks that CI runs and what each
check printed. Each input is written by a file in ``tests/faults``.

Constraint and placement checks of the lane flow
------------------------------------------------

``flow/ci_checks.tcl`` was run on the lane's global placement with
``tests/faults/unmatched.sdc``, the lane's functional constraints plus one
false path from a port that does not exist::

    FLOW=flow BUILD=build LEVEL=vlane TOP=vlane OUT=build/faults \
      SDC=tests/faults/unmatched.sdc INPUT_DB=build/vlane/5_global_place.odb \
      openroad -no_splash -threads 4 -exit flow/ci_checks.tcl

It exited with 1 and printed::

    FAIL constraints: [WARNING STA-0366] port 'nothing_here' not found.
    FAIL constraints: [WARNING STA-0471] no valid objects specified for -from.
    Error: ci_checks.tcl, 81 2 CI check failures on build/vlane/5_global_place.odb

Floorplan targets
-----------------

``tests/faults/bad_orientation.tcl`` turns the lane's upper state memory so
that its pins face the block edge. ``flow/check_floorplan.py`` on that
database exited with 1 and printed::

    FAIL no row within 40 um of a macro (37: ROW_117 in the halo of u_state_hi.u_macro)
    FAIL no cell within 40 um of a macro (3035: _05489_ in the halo of u_state_hi.u_macro)
    FAIL u_state_hi.u_macro orientation MX, planned R0
    3 failures

Capacity run
------------

The planted fault ``tests/faults/slow_scheduler.patch`` is listed under
``[[fault]]`` in the chip's sign-off configuration, and the sign-off check
``faults`` saw it fail the bench's capacity run (see
``02_output_bandwidth.rst``).

Model checks
------------

``tests/test_model.py`` feeds ``check_chunks`` seven corrupted chunk lists
(a missing chunk, a short payload, a wrong header mark, a wrong last-stripe
bit, data in a missing row, a missing subband and a wrong filter) and
requires a fault for each.
