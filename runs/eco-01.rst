ECO 01
======

Run of ``flow/eco.tcl`` (commit ce729a7) at 8 threads on the database of route 01, which a clean clone of commit 0263f96 rebuilt byte for byte up to the tree and, with the same router iterations, through detailed routing.
The run was made outside ``make`` in a folder of its own, because the stamps of the working folder of route 01 name an older settings file.

Extraction in its own session
-----------------------------

The first trials extracted the routed database in the ECO's own session and then ran the detailed router on it.
OpenRCX rewrites the wires of the database that it reads and drops the router's patches (96,018 patch rectangles before extraction, none after), and it reorders the path points so that the router reads some of them back as diagonal wires (DRT-1010).
The detailed router then found its own clean wires broken::

    [INFO DRT-0199]   Number of violations = 524751.
    Min Area             0      0 139767  25465      0  10593      0    548
    Short                0      0  15786 168747      5  46948      5  59423

The stage now extracts in a child session (``flow/extract.tcl``) from a copy of the database and reads the SPEF back, so the routed wires stay as the router left them.
The same trials showed why the ECO of commit 9cb8f90 stopped with RSZ-0074: once ``global_route -start_incremental`` had loaded the old guides, the resizer built its buffer trees from global routes that no longer met the pins of the detoured nets.
The resizer is now left without a global-routing source and times the nets that it changes on wire-load models until the final extraction.

Detours
-------

Route 01 has 775 signal and clock nets whose wires leave their pins' bounding box by more than 40 um in all, and 766 of them have the centre of that box within 100 um of the channel mouths between the SRAMs (x from 740 to 1,090 um, y from 190 to 250 um and from 890 to 960 um).
Net ``_091453_``, with two pins 42 um apart, has 766 um of wire.
A trial that destroyed those 775 wires and routed them again reached zero router violations, but the nets detoured the same way (529 were still longer than 1.5 times their pins' span plus 100 um) and slow setup only moved from -12.306 to -11.996 ns.
The congestion at the mouths is real at the detailed level, although global routing showed no overflow.

So the ECO keeps those wires and drives them harder.
A failing detoured net gets a driver of at least four times the unit strength where the cell comes in one, and a ``sg13g2_buf_4`` at its driver where it does not, and a detoured clock net gets the next larger buffer.
The other nets are repaired by ``repair_design`` and ``repair_timing`` at the slow corner, and hold at both corners with the 0.05 ns margin of the tree stage.

Minimum-spaced cuts
-------------------

The two LVS shorts of sign-off 01 are two Via1 cuts of different nets on the B and C inputs of a ``sg13g2_nor3_1`` (``_155246_`` and ``_156067_``), 0.41 um apart between centres, which leaves exactly the 0.22 um spacing of the technology LEF.
The kit's Magic input rule for Via1 grows each cut by 5 nm and then by 105 nm before shrinking it, which closes a gap of 0.22 um, so the extracted netlist joins both nets.
The router and the DRC deck both accept the geometry.
The ECO finds every pair of Via1 or Via2 cuts of different nets in one row or column at 0.41 um or less, and gives the cell that takes both nets the next drive strength, whose pins move the router's access points.
In route 01 it found exactly the two pairs of sign-off 01.

The run
-------

From the stage log::

    routed: slow setup -12.306 ns, hold -0.072 ns
    routed: fast setup -0.757 ns, hold -0.051 ns
    eco: 775 detoured nets, 132 drivers resized and 339 buffered on failing ones
    detours driven: slow setup -9.136 ns, hold -0.072 ns
    [INFO RSZ-0032] Inserted 210 hold buffers.
    repaired: slow setup -6.290 ns, hold 0.120 ns
    repaired: fast setup 1.706 ns, hold 0.050 ns
    eco: 561 cells added, 5898 nets routed again

The slack after repair counts the changed nets on wire-load models, so it is neither the routed figure nor a bound on it.

Global routing of the 6,459 nets without wires ended without overflow, but the detailed router started from 53,328 violations, nearly all at the channel mouths where the new buffers and resized drivers sit.
Its second iteration had reached 51,906 violations after 18 minutes, and the run was stopped there, about 50 minutes into detailed routing, with no database written.
Route 01 itself needed 3 hours 20 minutes from a similar start, so the ECO cannot settle those mouths in a useful time.

What failed or went unchecked
-----------------------------

No ECO database, final database, GDS or sign-off run came from this run, so none of its fixes (hold, the two cuts, the antenna loop and the detoured drivers) has been seen in a routed and extracted result.
The antenna loop after detailed routing and the search for minimum-spaced cuts after the last pass have not run at all.
The cause of the mouths' congestion lies upstream, in placement (placement 07).
