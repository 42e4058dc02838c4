Top of the current RTL on early partition views, and the scan-input proof
=========================================================================

Scan-input proof
----------------

Flat timing's scan-input proof (``tools/check_common.tcl``, ``scan_input_misses``)
failed on droute 8 with droute 5 (``top-closure-10.rst``): 20 of the 26 core scan
inputs, those of the four partitions, reached no endpoint. The cause is the proof's
own search. OpenSTA's ``get_fanout`` without ``-flat`` stops at the first module
boundary, and at the top every partition scan input crosses the ``attn_part``
instance pin before it reaches a flop, so the search returned nothing there. The
self-test planted only a flat block, so it could not show this.

The self-test now adds a submodule with one good scan input (buffer into an SI pin)
and one bad one (into a D pin). With the old search it failed on the good one::

   scan_in[4] reaches no endpoint
   scan_inputs_selftest: scan_in[4] 0 endpoints, 1 misses, WRONG
   scan_inputs_selftest: FAIL, the proof did not judge the planted inputs as planted

With ``-flat`` every planted input is judged as planted, the bad one inside the
submodule for the right reason::

   scan_in[5] reaches sub/data_pin/D with SE at 0
   scan_inputs_selftest: PASS, the proof failed on each bad input and passed the good ones

A development run of ``tools/flat_timing.tcl`` (``CHECK_DEVELOPMENT=1``,
``TIMING_IDEAL_CLOCKS=1``, no parasitics, func at SS) on netlists written from the
partition's groute 9 and from the top's placement below gives, with the old search
and the mended one::

   FAIL  scan   func  slow 26 core scan inputs reach 6 endpoints, 20 not an SI pin held by SE at 0
   PASS  scan   func  slow 26 core scan inputs reach 26 endpoints, 0 not an SI pin held by SE at 0

A development run is no sign-off figure: flat timing has not run on routed databases
since the mend.
