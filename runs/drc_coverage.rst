DRC coverage of the closing layout
==================================

Flow run 22 in ``runs.csv``, the layout of the closing sign-off.

The sign-off's ``drc`` check cuts the GDS into 638 windows of about 9.7 x
9.9 um (29 columns by 22 rows) and runs the kit's deck on a draw of 128 of
them. ``--seed`` draws others. To judge more of the die, the check was run
alone on the same layout with other draws, each in a folder of its own::

    signoff run signoff/sfg.toml --only drc --seed N -j 4 --out build/so_drc22_sN

``scripts/drc_windows.py`` places each window of a run on the grid by the
M5 and M6 straps that cross it, and counts the union.

=========================== ============ ======== ========== ================
Run                         Draw         Markers  Stock (1)  New windows
=========================== ============ ======== ========== ================
Closing sign-off            default      0        49,634     128
``--only drc --seed 2``     2            0        49,558     56
``--only drc --seed 3``     3            0        49,511     36
``--only drc --seed 4``     4            0        49,042     23
``--only drc --seed 5``     5 (``-j 3``) 0        50,167     17
``--only drc --seed 6``     6 (``-j 2``) 0        47,308     22
``--only drc --seed 7``     7 (``-j 2``) 0        48,324     16
``--only drc --seed 8``     8            0        48,975     12
``--only drc --seed 9``     9            0        50,317     12
``--only drc --seed 10``    10           0        48,508     9
=========================== ============ ======== ========== ================

(1) Markers in the 14 rules that stock blocks break too, which the check
does not judge.

No judged marker was found, so nothing had to be fixed in the flow. The ten
draws judged 331 of the 638 windows (52%). They overlap far more than
independent uniform draws would (five of those would cover about 430
windows), and the later draws added 9 to 22 windows each. The last three
took about 15 minutes each on four threads.

.. image:: drc_windows.png
   :width: 232
   :alt: Windows judged (grey) and never judged (red)

The map shows the die with north up: grey windows were judged at least once,
red ones never. It is written by ``scripts/drc_windows.py`` with ``--png``.
The band between the macro rows (rows 9 to 12) was judged whole. Of the 307
windows that no run judged, 182 lie more than half over the 20 SRAM macros,
whose GDS holds only the kit's abstract and the grid and signal wires above
it. The other 125 lie in the channels between the line-store macros, along
the north and south edges, and around the ping-pong macros, where the cells
are sparser. Of the 379 windows that are not mostly over a macro, 254 (67%)
were judged. These windows were not judged by any deck run, and the
deck's rules were not run on them in any other way.

Release 2.0 (flow run 27)
-------------------------

Release 2.0 places fractional-drive cells that no earlier layout used, on a
new outline of 28 x 22 windows (616); the deck judges 124 of them in a run.
The windows that a seed draws depend on the seed alone and are written
before the deck starts, so 40 seeds (2 to 41) were started with ``signoff
run signoff/sfg.toml --only drc --seed N`` and stopped once their windows
were written, the windows read with ``scripts/drc_windows.py``'s reader,
and the seeds that add the most windows not yet judged were then run in
full, each with its own ``--out``:

=========================== ============ ======== ========== ================
Run                         New windows  Judged   Markers    Stock markers
                                         so far   judged     (not judged)
=========================== ============ ======== ========== ================
Sign-off of run 27 (default 124          124      0          48,606
draw)
``--seed 19``               63           187      0          45,616
``--seed 34``               39           226      0          46,329
``--seed 9``                29           255      0          46,556
``--seed 31``               24           279      0          46,261
``--seed 3``                19           298      0          47,885
``--seed 2``                17           315      0          47,158
``--seed 8``                15           330      0          49,777
``--seed 27``               14           344      0          46,581
``--seed 6``                12           356      0          47,061
``--seed 24``               12           368      0          47,590
``--seed 11``               11           379      0          47,604
=========================== ============ ======== ========== ================

No judged marker was found. The twelve runs judged 379 of the 616 windows
(62%). All 41 seeds together draw only 494 windows, and the 28 seeds not
run in full would add 115 at 1 to 9 windows each. Each full run took 19 to
23 minutes on three threads, three or four at a time.

.. image:: drc_windows_r27.png
   :width: 224
   :alt: Windows judged (grey) and never judged (red) on release 2.0

Of the 616 windows, 277 lie more than half over the 20 SRAM macros, whose
GDS holds only the kit's abstract and the grid and signal wires above it;
119 of those were judged. Of the 339 other windows, which hold the standard
cells, 260 (77%) were judged, the band between the macro rows (rows 9 to
12) in full. The 237 windows that no run judged were not checked by the
deck's rules in any other way.


Release 3.0 (flow run 35)
-------------------------

Release 3.0's outline (277.344 x 214.380 um) keeps the grid of 28 x 22
windows. Its windows were judged in the same way: 24 seeds (1 to 24) were
started with ``signoff run signoff/sfg.toml --only drc --seed N`` and stopped
once their windows were written, and the seeds that add the most windows not
yet judged were run in full on run 35's GDS, each with its own ``--out``:

=========================== ============ ======== ========== ================
Run                         New windows  Judged   Markers    Stock markers
                                         so far   judged     (not judged)
=========================== ============ ======== ========== ================
Sign-off of run 35 (default 124          124      0          52,963
draw)
``--seed 15``               50           174      0          49,972
``--seed 22``               40           214      0          49,637
``--seed 20``               31           245      0          47,099
``--seed 2``                25           270      0          50,269
``--seed 7``                23           293      0          51,228
``--seed 16``               17           310      0          50,563
``--seed 24``               18           328      0          49,357
``--seed 11``               15           343      0          50,727
``--seed 25``               15           358      0          46,675
``--seed 27``               13           371      0          49,938
``--seed 1``                12           383      0          51,822
``--seed 13``               12           395      0          51,299
``--seed 19``               9            404      0          48,512
``--seed 28``               9            413      0          50,565
``--seed 5``                8            421      0          50,032
``--seed 10``               7            428      0          48,565
``--seed 14``               6            434      0          51,280
``--seed 17``               6            440      0          50,772
``--seed 26``               5            445      0          48,766
``--seed 3``                5            450      0          50,091
``--seed 30``               5            455      0          51,934
``--seed 33``               5            460      0          49,684
=========================== ============ ======== ========== ================

No judged marker was found. The 23 runs judged 460 of the 616 windows
(75%). Seeds 24 and 11 ran after the release's sign-off runs, on the same
GDS. The first nine full runs took 9 to 18 minutes each on three threads,
two or three at a time beside other runs, and the last 14 took 25 to 32
minutes each, four at a time.

The last 14 rows were run on a newly set-up machine, on the GDS of the
same layout rebuilt there (the same final DEF, and the same GDS content by
``strmcmp``). The draws of the first nine runs were taken again there by
probing: seeds 1 to 40 were started and stopped once their windows were
written, which gives the same 343 windows as above, and the 14 seeds that
add the most were then run in full, two to four at a time. The 40 probed
seeds draw 486 windows in all. The other 26 are within reach of ten more
seeds, each adding 4 windows or fewer, which were not run.

.. image:: drc_windows_r35.png
   :width: 224
   :alt: Windows judged (grey) and never judged (red) on release 3.0

The 156 windows that no run judged were not checked by the deck's rules in
any other way. The split between windows over the macros and windows of
standard cells was not counted for release 3.0.


Release 3.1 (flow run 42)
-------------------------

Release 3.1 was placed and routed anew with its spare cells, so no window of
release 3.0's draws carries over. Its windows were judged in the same way,
with the seeds that had added the most windows on release 3.0, each run
alone on run 42's GDS with its own ``--out``
(``signoff run signoff/sfg.toml --only drc --seed N -j 2``):

=========================== ============ ======== ========== ================
Run                         New windows  Judged   Markers    Stock markers
                                         so far   judged     (not judged)
=========================== ============ ======== ========== ================
Sign-off of run 42 (default 124          124      0          55,164
draw)
``--seed 15``               50           174      0          52,688
``--seed 22``               42           216      0          51,660
``--seed 20``               29           245      0          50,106
``--seed 2``                24           269      0          52,969
``--seed 7``                22           291      0          52,960
``--seed 16``               17           308      0          52,517
=========================== ============ ======== ========== ================

No judged marker was found. The seven runs judged 308 of the 616 windows
(50%), and 308 were judged by none. Each seeded run took 41 to 46 minutes on
two threads, two at a time beside the release's sign-off runs, so fewer
seeds were run than for release 3.0.

.. image:: drc_windows_r42.png
   :width: 224
   :alt: Windows judged (grey) and never judged (red) on release 3.1

The windows that no run judged were not checked by the deck's rules in any
other way. Release 3.0's 23 draws judged 460 windows of its own layout,
which differs from release 3.1's in the placement of every cell.


Release 3.2 (ECO 2, flow run 43)
--------------------------------

ECO 2 changed wires and vias on 37 nets and no cell, so the deck had to judge
the windows that those nets cross. ``scripts/changed_windows.py`` against
release 3.1's final DEF lists 46 of the 616 windows: rows 10 and 11 from
column 12 to 23 (the enable's two nets and the read term), and columns 18 to
23 of rows 0 to 9 (the APB taps, rerouted from their port buffers on the
south edge). The windows that a seed draws were read for the default draw
and seeds 2 to 77, each started with ``signoff run signoff/sfg_eco2.toml
--only drc --seed N -j 1`` and stopped once its windows were written. The
ten seeds that together add the most changed windows were then run in full
on release 3.2's GDS, each with its own ``--out`` (``-j 3``, three or two at
a time, 28 to 41 minutes each), and the default draw ran in the sign-off of
the clean clone:

=========================== ============ ======== ========== ================
Run                         New windows  Judged   Markers    Stock markers
                                         so far   judged     (not judged)
=========================== ============ ======== ========== ================
Sign-off, clean clone       124          124      0          55,186
(default draw)
``--seed 54``               48           172      0          54,023
``--seed 31``               40           212      0          49,736
``--seed 15``               27           239      0          52,709
``--seed 67``               27           266      0          51,673
``--seed 71``               22           288      0          50,088
``--seed 66``               21           309      0          53,577
``--seed 62``               16           325      0          52,789
``--seed 48``               9            334      0          51,504
``--seed 36``               18           352      0          50,875
``--seed 24``               12           364      0          51,707
=========================== ============ ======== ========== ================

No judged marker was found, and in every run the GDS held every wire, via
and pin of the database. Together the eleven runs judged 364 of the 616
windows, and 41 of the 46 changed ones (``drc_windows.py --need``). The
other five, columns 19 and 20 of rows 4 to 6 and column 23 of row 2, lie 91
to 100% over the line-store macros, under the rerouted ``psel``, ``pwrite``
and ``pwdata[5]`` taps. None of the 77 draws read picked any of
them, so the sign-off's deck did not judge the change there, and no other
run of the deck's rules did.

.. image:: drc_windows_r43.png
   :width: 224
   :alt: Windows judged (grey) and never judged (red) on release 3.2



Release 3.3: the derivative sfg_w256 (flow run 44)
--------------------------------------------------

The derivative's layout is new in every cell and wire, and its own risks
lie in the line-store channels, where each pair's buses leave the macros,
and along the wide macros' edges. ``scripts/channel_windows.py`` lists the
windows that those touch on the final DEF: 144 over the four channels and
104 more within 1.5 um of a line-store macro's edge, 248 in all::

    python3 scripts/channel_windows.py build/w256/flow/results/asap7/sfg_w256/base/6_final.def -o need.txt

The windows that a draw picks differ from layout to layout, so release 3.2's
probes could not be reused: the default draw on the derivative shares 64 of
its 124 windows with release 3.2's. Seeds 2 to 48 were each started on the
derivative's GDS with ``signoff run signoff/sfg_w256.toml --only drc --seed
N -j 1`` and stopped once their windows were written, and the six seeds that
together add the most of the 248 windows were then run in full, each with
its own ``--out`` (``-j 2``, two at a time, 37 to 48 minutes each). The
default draw ran in the derivative's release run.

=========================== ============ ======== ============ ========== ================
Run                         New windows  Judged   Channel and  Markers    Stock markers
                                         so far   edge windows judged     (not judged)
                                                  so far
=========================== ============ ======== ============ ========== ================
Release run (default draw)  124          124      15           0          53,881
``--seed 4``                66           190      41           0          49,659
``--seed 17``               36           226      63           0          49,737
``--seed 46``               32           258      81           0          50,006
``--seed 2``                22           280      96           0          51,122
``--seed 26``               19           299      109          0          51,062
``--seed 45``               19           318      121          0          49,768
=========================== ============ ======== ============ ========== ================

No judged marker was found, and in every run the GDS held every wire, via
and pin of the database. Together the seven runs judged 318 of the 616
windows and 121 of the 248 channel and edge windows (72 of the 144 in the
channels, 49 of the 104 on the edges). The other 127, 72 in the channels and
55 on macro edges, were judged by no run, nor by any other run of the deck's
rules (``drc_windows.py --need`` fails on them, as it must). A further
draw among the 47 read would add at most 11 of them.

.. image:: drc_windows_r44.png
   :width: 224
   :alt: Windows judged (grey) and never judged (red) on sfg_w256

Release 3.4: both levels laid out again (flow runs 45 and 48)
-------------------------------------------------------------

Release 3.4's layouts are new, so the judgements of earlier draws do not
carry over. Each level's record and release sign-offs ran the deck's default
draw of 124 windows, with no judged marker, and the GDS held every wire, via
and pin of the database. No other seed was run, so 492 of each level's 616
windows, among them most of the line-store channels and macro edges that
the seeds of releases 3.0 to 3.3 were chosen for, were judged by no draw.
