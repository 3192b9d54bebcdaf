Partition budgets in the four placed contexts
=============================================

``make flat-timing partition-budgets`` at commit efa1da8 timed the routed
layouts of commit 14788d7, with both levels' parasitics extracted afresh by the
extraction of commit 2fb4be8. Flat timing itself passes (setup +0.499 ns in
``func`` at slow, hold +0.062 ns at fast). The partition budget check fails.

Until this run, each context was judged by the worst flat slack of the paths
through an instance's pins. A positive sum does not show that the top keeps to
its half of each path, which is what ``pfb_part`` was signed off against (plan,
Partition port budgets). Each flat session now times the partition alone with
its own constraints first, then writes every pin of ``u_part0`` to ``u_part3``
with these figures:

- an input's latest arrival, at most 50% of its clock's period after the mean
  clock arrival at that instance's own registers, and its earliest arrival not
  before that mean;
- an output's outside path to its capturing register, with that register's
  setup and early clock arrival counted against the same mean, at most 50% of
  the period, and with its hold and late clock arrival, at least 0;
- the transition at the first cells behind each input, against what the
  partition's sign-off saw with its ``sg13g2_buf_4`` driver, and the load that
  the top hangs on each output, against its 20 fF;
- the transition and arrival at each instance's ``clk`` and ``ring_clk`` pins.

The mean follows the rule of the budgets in the SDC: rising-edge registers of
the instance, midway between early and late, SRAMs and clock gates left out.
Alone, it equals the partition SDC's own mean to within 1 ps, which the session
checks. The boundary lies somewhere on the wire between the levels, so each
figure takes the end of the net that is worse for it. Clock uncertainty and
reconvergence pessimism are left out of the outside figures, because the
partition's sign-off carries the uncertainty on its own side.

Results
-------

Worst margin of each pin group in ns, and in fF for the load. A negative
margin is a miss:

::

    run         instance group         pins     late    early  transition     load
    func slow   u_part0  clocks           2        -        -       0.023        -
    func slow   u_part0  clk inputs     100    2.646    0.237      -0.590        -
    func slow   u_part0  clk outputs     34    1.453    0.162      -0.316    -51.1
    func slow   u_part0  ring inputs      3   22.721    1.322      -0.439        -
    func slow   u_part0  ring outputs     1   24.327    0.372       0.066     11.5
    func slow   u_part0  resets           2    3.100    0.186      -0.130        -
    func slow   u_part0  scan             8   -0.663    0.320      -0.507    -21.4
    func slow   u_part1  clocks           2        -        -       0.023        -
    func slow   u_part1  clk inputs     100    2.946    0.215      -0.197        -
    func slow   u_part1  clk outputs     34    2.781    0.219      -0.001     -0.1
    func slow   u_part1  ring inputs      3   22.788    0.573      -0.441        -
    func slow   u_part1  ring outputs     1   24.188    0.518       0.061     10.6
    func slow   u_part1  resets           2    3.108    0.182      -0.361        -
    func slow   u_part1  scan             8   -1.009    0.330      -0.397    -37.8
    func slow   u_part2  clocks           2        -        -       0.015        -
    func slow   u_part2  clk inputs     100    2.946    0.164      -0.223        -
    func slow   u_part2  clk outputs     34    2.793    0.142      -0.168    -27.4
    func slow   u_part2  ring inputs      3   20.444    0.714      -0.454        -
    func slow   u_part2  ring outputs     1   24.288    0.414       0.067     11.7
    func slow   u_part2  resets           2    1.298    1.508      -0.350        -
    func slow   u_part2  scan             8   -0.439    0.363      -0.488    -42.7
    func slow   u_part3  clocks           2        -        -       0.023        -
    func slow   u_part3  clk inputs     100    2.674    0.198      -0.647        -
    func slow   u_part3  clk outputs     34    2.861    0.144      -0.791   -127.1
    func slow   u_part3  ring inputs      3   20.545    0.614      -0.331        -
    func slow   u_part3  ring outputs     1    3.261    1.327      -0.248    -40.7
    func slow   u_part3  resets           2    3.141    0.153      -0.394        -
    func slow   u_part3  scan             8   -0.496    0.654      -0.317    -35.7
    func fast   u_part0  clocks           2        -        -       0.007        -
    func fast   u_part0  clk inputs     100    3.282    0.044      -0.196        -
    func fast   u_part0  clk outputs     34    2.720    0.104      -0.095    -37.0
    func fast   u_part0  ring inputs      3   24.238    0.439      -0.153        -
    func fast   u_part0  ring outputs     1   24.718    0.167       0.030     12.4
    func fast   u_part0  resets           2    3.389    0.060      -0.044        -
    func fast   u_part0  scan             8    0.168    0.140      -0.168    -14.6
    func fast   u_part1  clocks           2        -        -       0.003        -
    func fast   u_part1  clk inputs     100    3.387    0.026      -0.069        -
    func fast   u_part1  clk outputs     34    3.202    0.149       0.008      3.3
    func fast   u_part1  ring inputs      3   24.247    0.229      -0.157        -
    func fast   u_part1  ring outputs     1   24.689    0.198       0.028     11.7
    func fast   u_part1  resets           2    3.389    0.062      -0.129        -
    func fast   u_part1  scan             8    0.089    0.082      -0.135    -27.4
    func fast   u_part2  clocks           2        -        -       0.005        -
    func fast   u_part2  clk inputs     100    3.364    0.036      -0.077        -
    func fast   u_part2  clk outputs     34    3.231    0.087      -0.046    -18.4
    func fast   u_part2  ring inputs      3   23.354    0.259      -0.163        -
    func fast   u_part2  ring outputs     1   24.719    0.167       0.030     12.5
    func fast   u_part2  resets           2    2.734    0.497      -0.162        -
    func fast   u_part2  scan             8    0.300    0.141      -0.158    -30.4
    func fast   u_part3  clocks           2        -        -       0.005        -
    func fast   u_part3  clk inputs     100    3.273    0.041      -0.215        -
    func fast   u_part3  clk outputs     34    3.256    0.077      -0.250    -96.7
    func fast   u_part3  ring inputs      3   23.366    0.229      -0.133        -
    func fast   u_part3  ring outputs     1    4.340    0.497      -0.080    -31.6
    func fast   u_part3  resets           2    3.401    0.054      -0.141        -
    func fast   u_part3  scan             8    0.295    0.200      -0.111    -24.7

The ``shift`` rows repeat the ``func`` rows at the same corner except for the
late column, where the ``clk`` pins gain the 50 ns period. No pin misses a late
or early budget in ``shift``, and its smallest late margin is 3.261 ns
(``u_part3/ring_so``, as in ``func``). Over all four runs the check found 2,036
pin misses and ended with::

    PARTITION BUDGETS FAILED: 2036 pins outside their budgets over 4 runs

Not timed, and listed as such by the check: ``scan_en`` and ``scan_mode`` of
every instance, which each mode holds constant, and ``fft_first`` and
``fft_valid`` of ``u_part1`` to ``u_part3``, which drive nothing in the top
(it takes both from ``u_part0``).

The clock pins stay inside the partition's assumption. The tree from each
instance's ``clk`` pin to the mean of its registers is 1.206 to 1.209 ns at
slow, against 1.216 ns in the partition alone, and the four instance means lie
within 21 ps of the mean of the top's own registers (2.409 to 2.427 ns against
2.430 ns). The ``ring_clk`` tree is 0.123 to 0.125 ns against 0.139 ns alone.

Misses and their causes
-----------------------

Every late and early miss is on scan outputs in ``func``. All others are
transition and load, where the context differs from what the partition was
signed off with. Flat timing, which sees the real transitions and loads, passes
in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Worst figure (func, slow)
     - Cause
   * - Every switching input, 108 per instance, in all four runs
     - transition 0.682 ns at ``u_part3/bist_write`` against 0.035 ns (0.063 to 0.682 ns over all inputs)
     - The partition's constraints drive each input from a ``sg13g2_buf_4`` at the pin with an ideal edge. In the top, the inputs are driven straight from ``sg13g2_sdfrbpq_1`` register outputs or from ring buffers, across the top's wire (about 100 fF on ``u_part3/bist_write``).
   * - Outputs of ``u_part0`` (33 of 34 clk outputs) and ``u_part3`` (32 of 34 and ``ring_so``), four ``bist_fail`` of ``u_part2``, ``bist_fail[0]`` of ``u_part1``, and scan outputs
     - load 147.1 fF at ``u_part3/bist_fail[1]`` against 20 fF, transition 0.940 ns against 0.149 ns
     - Each output leaves through a ``sg13g2_buf_1`` port buffer. The outer partitions, ``u_part0`` and ``u_part3``, have the longest wires to the top's capture registers (``u_requant`` for ``fft_*``, ``u_bist`` for ``bist_fail``). ``u_part1/bist_fail[0]`` misses by 0.08 fF.
   * - ``scan_out[0]`` and ``scan_out[1]`` of every instance, ``func`` at slow only
     - late 4.579 ns at ``u_part1/scan_out[1]`` against 3.570 ns (3.937 to 4.579 ns)
     - These pins end top chains 0 to 7 at the top's ``scan_out`` ports. The top's functional-mode output delay there (40% of the ``clk`` period, 2.856 ns) and 0.95 to 1.61 ns of wire and buffers to those ports exceed the partition's outside half. ``func`` holds ``scan_en`` low, so no data moves on these paths, and they pass in ``shift``.

Nothing has been fixed in this run. Meeting the transition and load items
needs either a partition budget that states the context (an input transition
and a load taken from the worst instance) and a new partition sign-off, or
stronger drivers on both sides of the boundary in a new layout. The scan output
budgets of the two levels disagree in ``func``.

What was not checked
--------------------

- The typical corner, as in the flat timing check.
- The boundary point on each net. Each figure takes the worse end of the net,
  so every margin is pessimistic by the wire on the other side.
- The clock pin arrival has no limit of its own. It is reported against the
  instance mean, which every other figure already counts from.

After the fixes
---------------

The misses were removed in the layout (runs/closure.rst): a ``sg13g2_buf_4`` of
the top beside every switching partition pin, a partition SDC that states the
driver's input edge (up to 1.0 ns) and 5 fF outside each input, and top chains
that end on a top flop beside the scan outputs. On the release build of commit
9fe2290 the check passes in all four contexts, in both modes at both corners.
The least margins are 0.124 ns late (a ``clk`` input of ``u_part0``),
0.087 ns early, 0.008 ns of input transition and 9.9 fF of output load; the
table per copy is in the plan (Partition port budgets).
