flow-09: routing, fill, stream and the ECO stage
=================================================

``make eco`` takes the design from synthesis to the final views in 1 min 48 s on eight cores:
placement 18 s, clock tree 18 s, global route with its repair 8 s, detailed route 7 s, fillers,
final report and stream 17 s, and the ECO stage with its own extraction and stream about 30 s.

Global routing uses M2 to M7 for signals and M4 to M7 for clocks. Its first routes overflowed
3,182 tracks on 2,172 gcell edges, and the rounds that remove congestion ended without overflow::

   [INFO GRT-9038] Overflow of the first routes: 3182 tracks on 2172 gcell edges, 778 edges short of tracks.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (92.3, 50.2) (94.6, 52.4) um: 91% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest gcell lies in the middle of the datapath, below the flag pair, where the rotators'
wires cross. Usage by layer is 11% (M2) to 28% (M4). Setup repair on the global routes found no
violation (WNS +120 ps at SS), and hold repair at FF padded 361 endpoints with 1,514 buffers,
mostly scan inputs.

The first detailed route left 16 markers, all on the supply straps::

   Violations left: 9 Metal Spacing on M9, 7 Metal Spacing on M8.
   violation type: Metal Spacing  srcs: net:VDD net:VSS  bbox = (4.2800, 2.9610) - (4.6800, 151.2090) on Layer M9

The M8 and M9 straps were 1.6 um wide and 0.4 um apart. The technology's spacing table asks 1 um
between wires over 1 um wide that run side by side for more than 1.8 um, so the straps now stand
1 um apart at the same 21.6 um pitch. The route then closed with no marker, and check_antennas
found nothing (the kit has no antenna rules).

========================== ============== ==============
figure                     before         after
========================== ============== ==============
router markers             16 (M8, M9)    0
signal wire                346,714 um     373,007 um
vias                       501,293        531,875
========================== ============== ==============

The wire and via counts after the fix include the registers cloned by the repair hook, which came
in the same run. The ECO stage reads the routed database, extracts it with the platform's rules
and found nothing to repair::

   before: setup 124.1 ps, hold 8.1 ps, 0 slew and 0 capacitance violations (extracted with .../rcx_patterns.rules)
   nothing to repair

It writes ``final.def``, ``final.odb``, ``final.v``, ``final.sdc``, ``final.spef`` and streams
``final.gds`` with the flow's merge, which is what sign-off reads.
