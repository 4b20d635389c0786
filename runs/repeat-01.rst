Repeat 01: where a rebuild stops repeating
==========================================

Release 1.0 (commit d8c3107) was rebuilt on a second machine of the project's kind and failed ``[[rebuilt]]``: its Liberty views differed from the committed ones in 202 entries at the slow corner and 159 at the fast corner, and both SDC views named another reference register.
That build matched sign-off 05's figures through the clock tree (clone record, 202 leaf buffers, sinks at 2.266 to 2.412 ns, 121 hold buffers) and differed from routing on.
No database hash of either build had been recorded, so the two could be compared by their figures only.

Every run below was made on one machine of the project's kind: AMD EPYC (family 25, model 1) with FMA and AVX2 and without AVX-512, 15 cores, 47 GiB, Debian 13 with glibc 2.41, OpenROAD 26Q2, Yosys 0.69.
Hashes are the first 16 hex digits of the SHA-256 of each ``.odb`` file, which ``write_db`` repeats byte for byte for one database (a database read and written again gave the same hash).

Routing
-------

The route stage of release 1.0 (``flow/route.tcl`` of d8c3107) was run again from sign-off 05's tree database (``d19fe295d414a04c``), with the database hashed after each step, under conditions that differ between machines.

.. list-table::
   :header-rows: 1

   * - Condition
     - Global route (guides)
     - Antennas
     - Fill
     - Detailed route
   * - sign-off 05, 8 threads
     - -
     - -
     - -
     - ``cdf7e19c131662cb``
   * - 8 threads, beside three other runs
     - ``15faaffce2507688``
     - ``2e789d6f035f9c6d``
     - ``123266af7febc604``
     - ``cdf7e19c131662cb``
   * - 8 threads, glibc's FMA and AVX2 code paths masked (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``)
     - ``15faaffce2507688``
     - ``2e789d6f035f9c6d``
     - ``123266af7febc604``
     - ``cdf7e19c131662cb``
   * - 4 threads
     - ``15faaffce2507688``
     - ``2e789d6f035f9c6d``
     - ``123266af7febc604``
     - ``cdf7e19c131662cb``

So the global and detailed routers gave sign-off 05's routed database from its tree database at 4 and at 8 threads and whatever the math library's code path, and the routers' own settings were left as they are.

Placement
---------

The placement stages of release 1.0 were then compared stage by stage.
Synthesis, scan insertion, floorplan, grid, global placement, cloning and scan stitching repeated in every build, at 4 and at 8 threads.
Detailed placement did not: from one scan-stitched database (``977bf1041bf65d14``) the stage ``3_place`` gave one of two databases, which differ only in the flips that ``optimize_mirroring`` chose.

.. list-table::
   :header-rows: 1

   * - Build of ``3_place``
     - HPWL after mirroring (um)
     - ``3_place.odb``
   * - sign-off 05, and the clean makes of c706e12, 499d98c, 3471f38 and two CI builds
     - 2,251,172.9
     - ``7bd7abad6fb9de20`` (sign-off 05)
   * - sign-off 03 (c2af7e9)
     - 2,251,189.3
     - not kept
   * - flow with the stage digest procedures defined, 8 threads
     - 2,251,189.3
     - ``13abb5634be0e8b2``
   * - the same flow, 4 threads
     - 2,251,172.9
     - ``7bd7abad6fb9de20``
   * - stage alone, 8 threads, three runs with address randomization and three with it off (``setarch -R``)
     - 2,251,189.3 in all six
     - ``13abb5634be0e8b2``
   * - stage alone, 8 threads, with one more environment variable, empty
     - 2,251,172.9
     - ``7bd7abad6fb9de20``
   * - stage alone, 8 threads, with that variable 700, 3,000 or 12,000 characters long
     - 2,251,189.3
     - ``13abb5634be0e8b2``
   * - stage alone without ``optimize_mirroring``, the same four environments
     - -
     - ``22cab1e8ac0eb0ea`` in all four
   * - the tree stage ``4_cts`` from sign-off 05's ``3_place.odb``, 4 threads
     - 2,434,062.9 against sign-off 05's 2,434,076.2
     - differs from sign-off 05's ``d19fe295d414a04c``; the log differs in that line alone

Address randomization did not change the result, but the size of the environment, the thread count and the Tcl procedures defined before the stage did.
Each of them changes what the process allocates before the placer runs, and so the order of the placer's objects in memory, which ``optimize_mirroring`` follows when it visits and flips cells.
This is inside the tool, and no option of the command removes it.
A second machine with another home folder, clone path or user has another environment, so its ``3_place`` and ``4_cts`` can differ from sign-off 05's by some micrometres of wire, which the figures that the second build reported would not show, and every later stage then differs too.
That is the likely cause of the second build's difference; it can't be confirmed, since release 1.0 recorded no stage hash.

The fix
-------

The flow now flips cells by its own pass (``mirror_cells`` in ``flow/repair.tcl``): cells in instance-name order, each flipped about its vertical axis where that shortens the x extent of its nets of up to 32 pins, the net boxes updated after each flip.
On the unmirrored placement of the table above it flipped 18,568 cells and ended at 2,251,366.6 um of HPWL, 194 um (0.009%) more than ``optimize_mirroring``, in 5 s.
Each stage also writes the SHA-256 and main figures of its database, and of the steps inside routing and the ECO, into ``build/scr/digests``, so that two builds can be compared stage by stage (``scripts/stage_digests``).

Builds of the new flow
----------------------

Every build below is of the flow of commit 968b7f3, which differs from release 1.0.1 only in holding the SDC views' reference registers in ``flow/settings.tcl``, from an empty ``build/``, and compares the stage digests (``scripts/stage_digests``) and, where it wrote them, the hand-off files.

.. list-table::
   :header-rows: 1

   * - Build
     - Condition
     - Reached
     - Result
   * - development build
     - 8 threads, beside other runs
     - every stage and the views
     - the reference: ``3_place`` ``4ed6d75a7bbd1267``, ``4_cts`` ``e62acdde6cf8e5ad``, ``5_route`` ``abca38c2ea501e71``, ``6_final`` ``0944d23a090a07cc``
   * - second build
     - 8 threads, a clone path 35 characters longer, 4,000 more characters of environment, glibc's FMA and AVX2 code paths masked
     - every stage and the views
     - every stage and step equal; GDS, netlist, the three SPEF, LEF and both Liberty views byte for byte equal
   * - thread-count build
     - 4 threads
     - the tree
     - every stage equal
   * - CI build (``.ci/run``)
     - ``env -i`` with an empty home folder and only the kit's variables
     - placement
     - every stage equal

The development build's stages ran while ``flow/settings.tcl`` still held the reference registers, which moved to ``flow/view_settings.tcl`` before its views were written; no stage reads them.
The SDC views of the first two builds were not compared, since both failed their view check with the reference registers of sign-off 05 (0.063 ns off the mean in this layout); the registers were then named again for this layout (``flow/view_settings.tcl``), and the SDC views of the development build passed at 0.0044 ns.

Release 1.0.1 (commit 28156c5) was then built twice from an empty ``build/``:

.. list-table::
   :header-rows: 1

   * - Build
     - Condition
     - Result
   * - sign-off 06 (runs/signoff-06.rst)
     - 8 threads, the specification's locked limits beside the clone
     - every stage and step equal to the committed record; manifest, LEF, Liberty and SDC views equal to those committed; SIGNOFF PASS
   * - second build
     - 4 threads, a clone path 32 characters longer than sign-off 06's, 4,000 more characters of environment, glibc's FMA and AVX2 code paths masked
     - every stage and step equal to the committed record (final database ``0944d23a090a07cc``); the manifest, and so the GDS, netlist, SPEF, LEF, Liberty and SDC views, byte for byte equal

Not tried: another CPU model (with AVX-512, or without FMA), another kernel, other builds of the tools, or a machine other than this one.
