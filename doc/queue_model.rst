Bank queue model
================

The bank queue model is a cycle-level model of the path from the spot lanes through the serializer, the crossbar and the bank queues to the merge engines, together with the line readout that shares the banks. We use it to choose the bank map and to check the queue depth of 16 before the crossbar and merge engines are written. It is ``model/queue_model.py`` (Python 3 with NumPy) and simulates many cases side by side. A queue is kept as a count of entries, because a merge engine serves one queue head per core cycle whatever the head holds.

Model
-----

In each case the scan angle ``t`` is fixed and the head moves in a straight line. Spot ``s`` (0 to 15) lies at ``head + (s - 7.5) * pitch * (cos t, sin t)`` in cells, and between frames every spot moves by ``motion`` cells in direction ``(-sin t, cos t)``. A frame is one sample of each spot, one quarter cycle or four core cycles. A sample falls into cell ``(floor x, floor y)``. The head starts at (0.31, 0.62) cells.

.. list-table::
   :header-rows: 1

   * - Step
     - Model
   * - Lanes
     - Each lane keeps one pending operation. A sample in the window with the same tag and cell is combined into it. Otherwise the pending operation is sent and an in-window sample becomes pending. A sample outside the window is counted.
   * - Serializer
     - Core cycle ``p`` of a frame carries lanes ``4p`` to ``4p + 3``, one per stream.
   * - Queues
     - Eight queues of 16 entries take up to four writes a cycle in stream order. The full test uses the level at the start of the cycle, so the head that leaves in a cycle frees its entry for the next cycle. An operation that does not fit is dropped and counted.
   * - Merge engines
     - Each bank serves its queue head in every cycle that starts with a non-empty queue.
   * - Readout
     - A buffer leaves as 512 beats in line order, a beat being four cells ``x = 4b`` to ``4b + 3`` of one row. Up to four beats are outstanding. A cell read takes a cycle of its bank that starts with an empty queue, and the oldest beat leaves once its four cells are read, at most one beat per cycle.
   * - Windows
     - 64 x 32 cells, two buffers, closed in two steps as described below.

Windows follow the head as we expect the host to drive them. When a spot of the next frame would fall outside the open window, the window is closed and the tag and origin switch at that frame. The new origin puts the spots at the trailing edge of the window along each axis in which the head moves, and centres them along an axis in which it does not. Readout of the closed buffer starts once 44 core cycles have passed since the switch (the drain wait of the specification, section Window control) and no queue holds an operation of the old tag. A close that comes while the other buffer is still draining or being read out is held pending and counted, as the interface document describes in section Windows. It takes effect at the first frame after that readout ends, and meanwhile the samples that fall outside the open window are counted as outside. With the head at rest no window is ever left, so the model closes one every 256 frames (1,024 core cycles).

A case runs until the head has moved 192 cells (three window widths) and for at least 768 frames, or 1,024 frames at rest. That lets the spots cross at least two windows with readout active. The model reports for each case the queue drops, the held closes, the samples outside the window, the longest readout and the largest queue occupancy. A readout is timed from its first read to its last beat. The occupancy is the level at the start of a cycle plus that cycle's writes.

Bank map
--------

The bank of window cell ``(x, y)`` is ``x[2:0] XOR M y[2:0]`` over GF(2), with the address ``{buffer, y[4:0], x[5:3]}``. The matrix ``M`` must be invertible. A singular ``M`` gives only four values of ``M y``, so a line of spots along y at one x uses only four banks. When every sample is an operation, those banks are busy in every cycle, and readout starves because every beat needs two of them. That leaves 168 invertible matrices.

Every matrix is swept over the whole turn at pitch 1.0, 1.1, 1.2, 1.3, 1.4, 1.414 and 1.5 cells and motion 0, 0.05, 0.1, 0.25, 0.5, 0.75 and 1.0 cell per frame, with combining. Each map is also run without combining from 0.25 to 1.0 cell per frame. There every sample is an operation, as happens when noise moves a spot back and forth across a cell edge, so a map that drops nothing there keeps a margin when combining does not help. The maps are ranked by the following, in order:

#. drops with combining
#. drops without combining
#. the largest queue occupancy with or without combining, which sets the margin of the 16-entry queue
#. the largest occupancy with combining
#. the number of XOR terms, since each is a gate on the bank select of every crossbar stream
#. the longest readout at 0.1 cell per frame or less

A sweep in 1 degree steps over all 168 matrices gives a shortlist of ten, which a sweep in 0.1 degree steps then ranks together with the map that the RTL uses. In the 1 degree sweep 166 matrices drop nothing with combining, so the choice rests on the margins. Only 70 of them also drop nothing without combining. The RTL uses::

   bank[2] = x[2] ^ y[0]
   bank[1] = x[1] ^ y[2]
   bank[0] = x[0] ^ y[0] ^ y[1]

In the script this map is ``M143``. The digits give the rows of ``M`` for bank bits 2, 1 and 0, each in octal as a mask of ``y[2:0]``. It drops nothing in any swept case, with or without combining, and has four XOR terms. The 0.1 degree ranking puts it fifth, because without combining its largest queue occupancy is 15 entries, against 13 for the first, ``M274`` (``x2^y1, x1^y0^y1^y2, x0^y2``). ``M143`` was fixed in the RTL from an earlier coarse sweep, before the full ranking existed, and the layout was signed off with it. We keep it: both maps drop nothing, and the difference is the margin left when noise defeats combining, 1 entry against 3. That thin margin is a known weakness, and ``M274`` is the better choice for a later revision.

Results
-------

Each row of the table below covers the whole turn in 0.1 degree steps at all seven pitches, which is 25,200 cases, for the RTL's map ``M143``. It drops nothing in any case. ``model/results/chosen.csv`` gives the same by pitch, with the samples outside the window.

.. list-table::
   :header-rows: 1

   * - Motion (cells per frame)
     - Drops
     - Largest occupancy
     - Cases with a held close
     - Longest readout (core cycles)
   * - 0
     - 0
     - 5
     - 0
     - 512
   * - 0.05
     - 0
     - 7
     - 0
     - 522
   * - 0.1
     - 0
     - 7
     - 0
     - 532
   * - 0.25
     - 0
     - 7
     - 18,947
     - 598
   * - 0.5
     - 0
     - 7
     - 25,200
     - 627
   * - 0.75
     - 0
     - 8
     - 25,200
     - 597
   * - 1.0
     - 0
     - 8
     - 25,200
     - 603

The shortlist after the 0.1 degree sweep, with the RTL's map added, is below in rank order. Every one drops nothing with combining. Occupancy is the largest over all cases. The last column is the longest readout at 0.1 cell per frame or less.

.. list-table::
   :header-rows: 1

   * - Map
     - Drops without combining
     - Occupancy with combining
     - Occupancy without combining
     - XOR terms
     - Readout (core cycles)
   * - ``x2^y1, x1^y0^y1^y2, x0^y2``
     - 0
     - 8
     - 13
     - 5
     - 547
   * - ``x2^y1, x1^y0^y2, x0^y1^y2``
     - 0
     - 8
     - 14
     - 5
     - 545
   * - ``x2^y0, x1^y1, x0^y0^y1^y2``
     - 0
     - 8
     - 14
     - 5
     - 547
   * - ``x2^y0^y2, x1^y1, x0^y0^y1``
     - 0
     - 8
     - 14
     - 5
     - 562
   * - ``x2^y0, x1^y2, x0^y0^y1`` (RTL)
     - 0
     - 8
     - 15
     - 4
     - 532
   * - ``x2^y0, x1^y0^y2, x0^y1``
     - 0
     - 8
     - 15
     - 4
     - 546
   * - ``x2^y1^y2, x1^y0, x0^y2``
     - 0
     - 8
     - 15
     - 4
     - 548
   * - ``x2^y0, x1^y1, x0^y0^y2``
     - 0
     - 8
     - 15
     - 4
     - 549
   * - ``x2^y0^y1, x1^y1, x0^y0^y2``
     - 0
     - 8
     - 15
     - 5
     - 546
   * - ``x2^y0^y1^y2, x1^y0, x0^y2``
     - 0
     - 8
     - 15
     - 5
     - 546
   * - ``x2^y0, x1^y1^y2, x0^y2``
     - 12
     - 8
     - 16
     - 4
     - 552

The largest occupancy of the RTL's map is 8 entries with combining and 15 without. So the queue depth of 16 stands, with a margin of 8 entries in normal operation and only 1 when combining does not help. Because the full test uses the start-of-cycle level, a queue as deep as the largest occupancy would have behaved exactly the same in these runs. The RTL's map was also swept in 1 degree steps from three other head starts, (0.05, 0.05), (0.5, 0.5) and (0.83, 0.17) cells, with no drop and a largest occupancy of 8.

Window period and sweep rate
----------------------------

The port carries one beat of four cells per core cycle, which is 16 cells per quarter cycle. A buffer of 2,048 cells therefore needs at least 512 core cycles (128 quarter cycles) to leave. With the drain wait of 44 cycles, the shortest window period is 556 core cycles (139 quarter cycles). Under load the readout takes only the bank cycles that the queues leave free. The model shows readouts of up to 547 core cycles at 0.1 cell per frame or less and up to 597 core cycles from 0.25 to 1.0 cell per frame.

A window lasts while the head travels a distance ``d`` across it, which is ``4d / m`` core cycles at a motion of ``m`` cells per frame. The line of spots spans about ``15 * pitch * |cos t| + 1`` cells in x and ``15 * pitch * |sin t| + 1`` cells in y, so ``d`` is roughly the smaller of ``(64 - span x) / |sin t|`` and ``(32 - span y) / |cos t|``. The window period must cover the readout, so the fastest sweep the map can follow is ``m = 4d / 556``, about ``d / 139`` cells per frame. The model measures ``d`` from the shortest window period at 0.05 cell per frame.

.. list-table::
   :header-rows: 1

   * - Pitch (cells)
     - Scan angle (degrees)
     - Travel ``d`` (cells)
     - Fastest motion (cells per frame)
     - Fastest swept motion without a held close
   * - 1.0
     - 0
     - 31.4
     - 0.226
     - 0.1
   * - 1.0
     - 27.9 (worst)
     - 27.15
     - 0.195
     - 0.1
   * - 1.0
     - 45
     - 29.65
     - 0.213
     - 0.1
   * - 1.0
     - 60
     - 37.8
     - 0.272
     - 0.25
   * - 1.0
     - 90
     - 63.35
     - 0.456
     - 0.25
   * - 1.5
     - 0
     - 31.4
     - 0.226
     - 0.1
   * - 1.5
     - 45
     - 21.85
     - 0.157
     - 0.1
   * - 1.5
     - 134.6 (worst)
     - 21.35
     - 0.154
     - 0.1
   * - 1.5
     - 90
     - 63.35
     - 0.456
     - 0.25

Every buffer empties within the window period up to 0.1 cell per frame at every angle and pitch. Above ``d / 139`` cells per frame closes are held, and the samples that fall outside the open window meanwhile are lost (5.1% of all samples at 0.25 cell per frame, 67% at 1.0). The bank map and the queue depth cannot change this. A window ``w`` cells wide along the line of spots and ``h`` cells deep along the motion leaves in ``w * h / 4`` core cycles at best, while the head crosses it in ``4h / m``, so the port alone limits the motion to about ``16 / w`` cells per frame whatever the window's shape. The line of spots spans up to 24 cells at pitch 1.5, so following 1 cell per frame would take at least 6 cells per core cycle out of the banks. At that speed the merges already take half of the eight bank cycles, which leaves 4 per cycle for readout, so it would take more banks as well as a wider port. With the present window and the worst travel of 21.35 cells, a buffer would have to leave in 85 core cycles, at 24 cells per cycle.

Runs that must fail
-------------------

Both full and quick runs repeat the two known failures, so that the model is seen to fail on a bad map. The first matrix is the singular ``{x2^y0, x1, x0^y0^y1}``. The linear map is ``(x + 3y) mod 8``.

.. list-table::
   :header-rows: 1

   * - Map
     - Angle, pitch, motion
     - Combining
     - Operations
     - Drops
     - Held closes
     - Longest readout
     - Largest occupancy
   * - singular
     - 90, 1.0, 0.25
     - no
     - 24,752
     - 0
     - 5
     - 1,377
     - 2
   * - RTL map
     - 90, 1.0, 0.25
     - no
     - 32,752
     - 0
     - 0
     - 514
     - 2
   * - singular
     - 90, 1.0, 0.25
     - yes
     - 8,192
     - 0
     - 0
     - 546
     - 2
   * - singular
     - 90, 1.0, 0
     - no
     - 16,368
     - 0
     - 1
     - 3,028, not finished
     - 2
   * - RTL map
     - 90, 1.0, 0
     - no
     - 16,368
     - 0
     - 0
     - 513
     - 1
   * - linear
     - 45, 1.414, 0.25
     - no
     - 8,092
     - 1,015
     - 3
     - 978
     - 16
   * - RTL map
     - 45, 1.414, 0.25
     - no
     - 11,217
     - 0
     - 4
     - 544, not finished
     - 3
   * - linear
     - 45, 1.414, 0.25
     - yes
     - 2,587
     - 0
     - 4
     - 617
     - 6

With the singular matrix the readout at 90 degrees takes 1,377 core cycles instead of 514, and five closes are held while 8,000 samples fall outside the window. It moves at all only because the head leaves the held window and its samples stop. With the head at rest the readout is still running when the run ends, 3,028 cycles after it began. Combining hides the fault at 0.25 cell per frame, since a lane then sends one operation per cell. The linear map drops 1,015 of 8,092 operations at 45 degrees without combining, because a (1, 1) step moves its bank by 4. The held closes in the 45 degree rows come from the short window travel at that angle, not from the map. The script checks that the singular matrix's readout takes more than 1,024 cycles and never finishes at rest, and that the linear map drops.

Running the model
-----------------

.. code-block:: sh

   python3 model/queue_model.py --quick
   python3 model/queue_model.py

The quick run takes about 10 seconds. It repeats the runs that must fail and sweeps the chosen map in 5 degree steps over all pitches and motions. The full run takes about 27 minutes on four processes. It sweeps all 168 matrices, the shortlist and the extra head starts, and writes the CSV files below. ``--map`` checks another map (a label such as ``M421``, or ``linear3``), and ``--processes`` sets the process count, at most four, the calling process included. The exit status is 1 when the checked map drops in any swept case or when a run that must fail does not. For example ``--quick --map M421`` (bank equal to ``x XOR y``) exits with 1.

.. list-table::
   :header-rows: 1

   * - File in ``model/results``
     - Contents
   * - ``coarse.csv``
     - every invertible matrix from the 1 degree sweep, in rank order
   * - ``shortlist.csv``
     - the shortlist from the 0.1 degree sweep, in rank order
   * - ``chosen.csv``
     - the chosen map by pitch and motion
   * - ``sweep_limit.csv``
     - travel per window and the fastest motion, by angle and pitch
   * - ``failures.csv``
     - the runs that must fail

The per-case figures of the chosen map and the raw sweep arrays go to ``build/queue_model``.

Limits of the model
-------------------

The scan angle is fixed within a case and the head moves in a straight line, so the curvature of the track near the wafer centre is not modelled. Spot positions are exact. Noise that moves a spot across a cell edge and back defeats combining, and the runs without combining cover that from 0.25 cell per frame up. Below 0.25 cell per frame the result rests on combining. The model keeps ``swath_ready`` high, uses its own window placement for the host, and models only ``SPOTS = 16``. The lane pipeline and the merge stages are left out. The drain wait stands in for the former, and the merge stages add at most three cycles before readout can start. A held close takes effect at the first frame after the readout ends, where the interface asks for at least three core edges. The clear after a core reset is not modelled.
