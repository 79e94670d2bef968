Run P20: detailed routing of run P19's global routes, with a snapshot after every iteration
===========================================================================================

Run P20 routes in detail the global-routing database of run P19 (``runs/p19_clock_slew.rst``), the current flow's tree stage on run P18's placement, which had not been routed. The route stage is that of commit d1fa74b: ``flow/route_reports.tcl`` turns on the router's snapshot debug group, so that the router writes its whole database after every iteration that leaves violations (``drt_iter<N>.odb``), and runs the router in ``results/route_snapshots``. Nothing else in the flow changed against P19. Commit fa4d240 adds the other half, taking a stopped route up from its newest snapshot (below).

It ran as ``make route NUM_CORES=14`` in the build folder of P19 (with ``-o`` on the placed, tree and global-route databases, so that make could not rebuild them; their stamps were unchanged and only ``route: inputs changed`` was printed), alone on the machine of runs P18 and P19, from 06:45 on. Memory and swap were read once a minute (``free``, ``/proc/vmstat``), the router's progress from its own lines (``5_2_route.log``).

Why snapshots
-------------

On this machine the router's iterations take about 2.5 times those of run P16 (first iteration 70 min against 28 min), so that the whole route takes about six hours, and the flow before it one and a half. A route that is stopped with its working session was lost until now: run P14 stopped in its fifth iteration, runs P17 and P18 in their second or fourth. With a snapshot after each iteration, a stopped route is taken up again where it stood.

Taking a route up
-----------------

``make route``, when ``results/route_snapshots`` holds a copy of the route stage's stamp equal to the current one, loads the newest snapshot and runs the router again with the stage's own arguments (``flow/route_resume.tcl``). Given a database whose nets are already wired, the router runs its first three iterations in its incremental mode, which routes only nets without wires, and then goes on with its fourth iteration's settings (ripping up near violations) to its own end; iteration numbers start again at 0. A snapshot that does not load, such as one cut off while it was written, gives way to the one before it; a route that fails after its snapshot loaded stops the stage. Any other stamp empties the folder and starts from the global routes.

It was tried on the platform's ``gcd`` design at one thread (``CORE_UTILIZATION`` 70, ``PLACE_DENSITY`` 0.85) before it went into the flow: the route was stopped in its iteration 1, after ``drt_iter0.odb`` (62 violations) had been written, and taken up from it::

    route_resume: taken up from route_snapshots/drt_iter0.odb
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 0.

and the same snapshot cut to half its size did not load (``ORD-0054 ... is invalid``) and left no mark that it had, so the stage would have tried the one before it. The stage's shell logic was run with the platform's make replaced by ``echo`` and by ``false``: fresh start, taking up the newest of two snapshots, and giving way from each to the next, to ``route: no snapshot loaded``. The router's time for the three incremental iterations on this design is not yet known.

Detailed routing
----------------

Pin access took 14 s (525 unique instances, cells padded one site). Iterations, from ``DRT-0199`` and ``DRT-0267``:

========== ============ ========== ================ ==========================================
iteration  elapsed      violations P18 / P16        note
========== ============ ========== ================ ==========================================
0          1 h 10 min   64,205     65,695 / 65,717  47.8 GB resident at its peak, 19.5 GB in swap
1          stopped      20,268     – / 9,782        killed by the kernel at 80% (below)
========== ============ ========== ================ ==========================================

The first iteration's violations by class: 18,024 end-of-line keep-out on M2 (P14: the largest class as well), 13,447 rechecks on M2, 5,251 shorts on M2, 3,367 metal spacing on M3; 62% of all on M2, as in P14. Wire 1,218,926 um, 2,055,842 vias. Its snapshot ``drt_iter0.odb`` is 314 MB.

Memory: the machine's used memory and swap together reached 67.5 GB at the end of the first iteration (48.0 GB in memory, 19.5 GB in swap), with up to 23,000 pages a second swapped out and the load falling to 6 of 14 threads while it paged.

The route stopped in its second iteration
-----------------------------------------

Seven minutes into the second iteration, with 17.6 GB in swap, the kernel's compressed swap cache (zswap, present on this machine and off) was turned on by hand at 08:03, to cut the time that the router's threads lost to paging. It held about 16 GB of swapped pages in 5.5 GB of memory 45 minutes later, and the iteration reached 50% at 42 min (run P17's whole second iteration took 103 min on another machine of this kind, so whether zswap made it faster is not shown). But zswap keeps a slot on the swap file for every page that it holds, so it adds no room, and its pool takes memory from the router. At 09:16, at 80% of the iteration (20,268 violations so far, 1 h 6 min in), with the router at 29.8 GB resident and the 34 GB swap file full, the kernel killed it::

    Out of memory: Killed process 17089 (openroad.bin) total-vm:66765296kB, anon-rss:29792904kB, ...
    Command terminated by signal 9
    Elapsed time: 2:31:03[h:]min:sec. CPU time: user 104523.14 sys 3967.99 (1196%). Peak memory: 48933912KB.

The router's own need at that point, 29.8 GB resident and 34.7 GB in swap, is the 64.5 GB that run P16 peaked at in the same iteration; memory and swap together were 81 GB, and the pool took the difference. zswap was turned off again, it is not in the flow, and a 12 GB swap file was added beside the 34 GB one (``ROUTE_MEMORY_GB=92 scripts/route_memory.sh``).

Taken up from the first iteration's snapshot
--------------------------------------------

At 09:21 ``make route`` was run again in the same build folder with the flow of commit 7c78dd7 (the route stage's inputs unchanged, so its stamp matched the snapshots' copy) and took the route up from ``drt_iter0.odb``::

    route: taking the route up from .../results/route_snapshots/drt_iter0.odb
    route_resume: taken up from route_snapshots/drt_iter0.odb

Taken up after the first iteration, the route would skip the second and third iterations' rip-up of every net in each worker (their incremental form routes only nets without wires) and repair the first iteration's 64,205 violations with the fourth iteration's settings on, so it would not be the route that an unbroken run makes.

Pins without access on the wired database
-----------------------------------------

The first take-up stopped six minutes into the router's first (incremental) iteration, at about 10%::

    [ERROR DRT-1231] Pin u_back/u_satd/strip\[1\]\[162\]$_DFFE_PP_/D does not have access point
    ... (five pins in all, in the SATD strip and the interpolator's windows)
    Error: route_resume.tcl, 52 DRT-1231
    route: the route taken up from .../route_snapshots/drt_iter0.odb failed

The platform's router raises DRT-1231 when a worker holds a net's pin but none of the pin's access points lies inside that worker's box; on a database read with wires, the nets already wired are built from their wires rather than from their global routes, and some pins then fall on a worker's edge. Sign-off's notes on closure describe the same stop for an ECO's routing and its remedy, to remove those nets' wires and route again. Commit 86971c2 puts that into the stage: the pins that the router names are listed beside the snapshot, their nets' wires are removed after loading, and the route is taken up again from the same snapshot, up to six rounds (tried on ``gcd`` with two nets unwired, which were routed again, to 0 violations).

The second take-up, at 09:44, removed the five nets' wires and passed the first stop, then met four more such pins between 20% and 30% of the iteration (in the SATD strip, the neighbor store and the interpolator), so each round moves the stop only a little further into the die.

What taking a route up costs here
---------------------------------

The incremental first iteration of the second take-up went no faster than a first iteration from the global routes: 20% at 13 min 30 s and 30% at 14 min 54 s, against 9 min 17 s and 11 min 33 s in this run's own first iteration, at 44.5 to 45.1 GB, since every worker is built and checked over the whole die whether or not it has a net to route. Taken up from any snapshot, the router runs three such passes before it goes on with its fourth iteration's settings, about three and a half hours on this machine at that pace, which is more than the two iterations that a snapshot after the second iteration would save, and it passes again through the fourth and later iterations' settings that a later snapshot had already been through. Together with the rounds of pins without access, taking a route up from a snapshot does not shorten the route on this machine, and it gives a route other than the unbroken one. The second take-up was stopped at 10:07, with about two and a half hours left in the working session, too few for its three incremental passes.

The snapshots stay in the flow, since they keep a route's progress for reading (their own cost, one 314 MB write an iteration, was not timed apart), but a route longer than a working session is not finished by them on this machine. This is the third attempt at a route that fits a working session here, after cutting the router's pin access from a quarter of an hour to seconds by padding (run P13) and lowering the first iteration's violations by relieving the neighbor store (run P14); the route of the current flow needs about six hours on this machine and about two and a half on run P16's.
