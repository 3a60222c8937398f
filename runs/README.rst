.. ===========================================================================
.. README.rst
.. Table of the runs of the zsc block
.. ===========================================================================

====
Runs
====

Each run that decided something is listed below, with a record of its own.
Timing is at the slow corner with 5% derate and 0.25 ns uncertainty, with
ideal clocks until the clock tree exists.

.. table:: Runs

   ===  =============================  ============  =========  =========  ======  ========  ====  ==================
   Run  Purpose                        Stage         WNS (ns)   TNS (ns)   Hold    Overflow  DRC   Cell area (um2)
   ===  =============================  ============  =========  =========  ======  ========  ====  ==================
   001  Trial synthesis, FIFO depth    synthesis     -1.52      -1017      none    none      none  786,067 (depth 8)
   002  Outline and channels           global route  +0.484     0.000      none    8         none  1,086,858 (placed)
   003  First pass to GDS              sign-off      +0.067     0.000      +0.101  79        none  1,108,698 (placed)
   004  Sign-off of the base revision  sign-off      +0.384     0.000      +0.089  163       0     1,204,829 (routed)
   005  Capture register comparison    sign-off      none       none       none    none      none  none
   006  Closure of the base revision   ECO round 2   +0.470     0.000      +0.092  0         none  1,124,734 (placed)
   007  Sign-off of the base revision  sign-off      +0.519     0.000      +0.091  0         0     1,207,325 (routed)
   008  Strip revision and sign-off    sign-off      +0.622     0.000      +0.092  1         0     1,203,098 (routed)
   009  Release 1.0 again, base        sign-off      +0.519     0.000      +0.091  0         0     1,207,325 (routed)
   009  Release 1.0 again, strip       sign-off      +0.622     0.000      +0.092  1         0     1,203,098 (routed)
   010  Release 1.1 spares, base       sign-off      +0.678     0.000      +0.101  0         0     1,245,355 (routed)
   010  Release 1.1 spares, strip      sign-off      +0.683     0.000      +0.092  1         0     1,250,432 (routed)
   011  Release 1.2 metal fix, base    sign-off      +0.678     0.000      +0.101  0         0     1,245,355 (routed)
   011  Release 1.2 metal fix, strip   sign-off      +0.631     0.000      +0.092  1         0     1,250,432 (routed)
   012  Release 2.0, base              sign-off      +0.496     0.000      +0.099  3         0     1,254,801 (routed)
   012  Release 2.0, strip             sign-off      +0.597     0.000      +0.076  1         0     1,251,450 (routed)
   013  Release 3.0, base, 130 MHz     sign-off      +0.012     0.000      +0.104  0         0     1,254,150 (routed)
   013  Release 3.0, strip, 130 MHz    sign-off      +0.057     0.000      +0.054  3 edges   0     1,249,675 (routed)
   014  Release 3.1 ECO, base, 130     sign-off      +0.007     0.000      +0.087  1 edge    0     1,268,697 (routed)
   014  Release 3.1 ECO, strip, 130    sign-off      +0.030     0.000      +0.050  12 edges  0     1,291,044 (routed)
   015  Release 3.2, base, 130 MHz     sign-off      +0.014     0.000      +0.082  102       0     1,297,416 (routed)
   015  Release 3.2, strip, 130 MHz    sign-off      +0.134     0.000      +0.065  114       0     1,297,231 (routed)
   016  Release 3.3, base, 130 MHz     sign-off      +0.118     0.000      +0.070  8         0     1,343,037 (routed)
   016  Release 3.3, strip, 130 MHz    sign-off      +0.083     0.000      +0.078  112       0     1,330,592 (routed)
   ===  =============================  ============  =========  =========  ======  ========  ====  ==================

Run 001 gives slack at ideal clocks before repair; run 002 gives the placed
worst slack of -0.332 ns in its record and the global route figure here.
Runs 003, 004 and 007 to 013 give the slow-corner setup and the fast-corner
hold of the routed layout, run 003 in the flow's extraction and the others
in sign-off's, and run 006 the flow's figures after the second ECO round;
their overflow is that of global route before detailed routing, which left
no router violation.
"none" means the figure was not measured at that stage.

Run 013's rows are at 7.69 ns. At 8.33 ns the same layouts give +0.652
ns (base) and +0.697 ns (strip), with the same hold.

Run 014's rows are at 7.69 ns, and its overflow is that of the change's
incremental global route. At 8.33 ns the same layouts give +0.647 ns
(base) and +0.670 ns (strip).

Run 015's rows are at 7.69 ns, and its overflow is that of global route
after the clock tree, in gcell edges. At 8.33 ns the same layouts give
+0.654 ns (base) and +0.774 ns (strip).

Run 016's rows are at 7.69 ns, and its overflow is that of global route
after the clock tree, in tracks of the router's final congestion report.
At 8.33 ns the same layouts give +0.758 ns (base) and +0.723 ns (strip).

The pictures ``zsc_routed.png`` and ``zsc_strip_routed.png`` show release
3.3 (run 016). ``zsc_spares.png``, ``zsc_strip_spares.png``,
``zsc_placed.png`` and the congestion maps show release 3.0 (run 013),
``zsc_eco.png`` and ``zsc_strip_eco.png`` release 3.1 with the change's
cells marked (run 014), and ``zsc_metal.png`` and ``zsc_strip_metal.png``
the nets that release 1.2's patches changed (run 011).

The folders below hold sums and pin maps of released builds, against which
later builds are held. Those of earlier runs stand in the history at the
commits of their records.

.. table:: Release folders

   ===============  ==============================================================
   Folder           Contents
   ===============  ==============================================================
   ``release_3.3``  Sums of the patched RTL's netlist, both final DEFs and their
                    hand-off views (run 016)
   ``release_3.2``  Sums of the patched RTL's netlist, both final DEFs and their
                    hand-off views (run 015)
   ``release_3.1``  Sums of the patched RTL's netlist, both changed DEFs and their
                    hand-off views (run 014)
   ``release_3.0``  Sums of release 3.0's netlist, final DEFs and hand-off views
                    (run 013), which ``make signoff`` holds a rebuild to
   ``release_2.0``  Sums of release 2.0's netlist, final DEFs and hand-off views
                    (run 012), which ``make release-2.0`` holds a rebuild to
   ``release_1.2``  Sums of release 1.2's patched DEFs (run 011), which ``make
                    release-1.2`` holds a rebuild to
   ``release_1.1``  Sums of release 1.1's netlist and final DEFs (run 010), which
                    ``make check-release-1.1`` holds a rebuild to
   ``release_1.0``  Pin maps of both revisions (run 009), written by
                    ``scripts/pin_map.py``, against which later releases are held
   ===============  ==============================================================
