Bank queue model
================

The bank queue model is a cycle-level model of the path from the spot lanes through the serializer, the crossbar and the bank queues to the merge engines, together with the line readout that shares the banks. We use it to choose the bank map and to check the queue depth of 16. It is ``model/queue_model.py`` (Python 3 with NumPy) and simulates many cases side by side. A queue is kept as a count of entries, because a merge engine serves one queue head per core cycle whatever the head holds. The spot count is an option of the script (``--spots``), and every figure in this document is for ten spots, the default of the RTL.

Model
-----

In each case the scan angle ``t`` is fixed and the head moves in a straight line. Spot ``s`` (0 to 9) lies at ``head + (s - 4.5) * pitch * (cos t, sin t)`` in cells, and between frames every spot moves by ``motion`` cells in direction ``(-sin t, cos t)``. A frame is one sample of each spot, one quarter cycle or four core cycles. A sample falls into cell ``(floor x, floor y)``. The head starts at (0.31, 0.62) cells.

.. list-table::
   :header-rows: 1

   * - Step
     - Model
   * - Lanes
     - Each lane keeps one pending operation. A sample in the window with the same tag and cell is combined into it. Otherwise the pending operation is sent and an in-window sample becomes pending. A sample outside the window is counted.
   * - Serializer
     - Core cycle ``p`` of a frame carries lanes ``4p`` to ``4p + 3``, one per stream. Lanes 10 to 15 never send, so the third cycle carries lanes 8 and 9 only and the fourth carries nothing.
   * - Queues
     - Eight queues of 16 entries take up to four writes a cycle in stream order. The full test uses the level at the start of the cycle, so the head that leaves in a cycle frees its entry for the next cycle. An operation that does not fit is dropped and counted.
   * - Merge engines
     - Each bank serves its queue head in every cycle that starts with a non-empty queue.
   * - Readout
     - A buffer leaves as 512 beats in line order, a beat being four cells ``x = 4b`` to ``4b + 3`` of one row. Up to four beats are outstanding. A cell read takes a cycle of its bank that starts with an empty queue, and the oldest beat leaves once its four cells are read, at most one beat per cycle.
   * - Windows
     - 64 x 32 cells, two buffers, closed in two steps as described below.

Windows follow the head as we expect the host to drive them. When a spot of the next frame would fall outside the open window, the window is closed and the tag and origin switch at that frame. The new origin puts the spots at the trailing edge of the window along each axis in which the head moves, and centres them along an axis in which it does not. Readout of the closed buffer starts once 44 core cycles have passed since the switch (the drain wait of the specification, section Window control) and no queue holds an operation of the old tag. A close that comes while the other buffer is still draining or being read out is held pending and counted, as the interface document describes in section Windows. It takes effect at the first frame after that readout ends, and meanwhile the samples that fall outside the open window are counted as outside. With the head at rest no window is ever left, so the model closes one every 256 frames (1,024 core cycles).

A case runs until the head has moved 192 cells (three window widths) and for at least 768 frames, or 1,024 frames at rest. That lets the spots cross at least two windows with readout active. The model reports for each case the queue drops, the held closes, the samples outside the window, the longest readout and the largest queue occupancy. A readout is timed from its first read to its last beat, and one still running at the end of a case counts with its time so far. The occupancy is the level at the start of a cycle plus that cycle's writes.

Bank map
--------

The bank of window cell ``(x, y)`` is ``x[2:0] XOR M y[2:0]`` over GF(2), with the address ``{buffer, y[4:0], x[5:3]}``. The matrix ``M`` must be invertible. A singular ``M`` gives only four values of ``M y``, so a line of spots along y at one x uses only four banks, and readout can starve (see the runs that must fail below). That leaves 168 invertible matrices.

Every matrix is swept over the whole turn at pitch 1.0, 1.1, 1.2, 1.3, 1.4, 1.414 and 1.5 cells and motion 0, 0.05, 0.1, 0.25, 0.5, 0.75 and 1.0 cell per frame, with combining. Each map is also run without combining from 0.25 to 1.0 cell per frame. There every sample is an operation, as happens when noise moves a spot back and forth across a cell edge, so a map that keeps its queues short there keeps a margin when combining does not help. The maps are ranked by the following, in order:

#. drops with combining
#. drops without combining
#. the largest queue occupancy with or without combining, which sets the margin of the 16-entry queue
#. the largest occupancy with combining
#. the number of XOR terms, since each is a gate on the bank select of every crossbar stream
#. the longest readout at 0.1 cell per frame or less

A sweep in 1 degree steps over all 168 matrices gives a shortlist of ten, which a sweep in 0.1 degree steps then ranks together with ``M143``, the map of the earlier sixteen-spot design. In the full run at ten spots (section Running the model) all 168 matrices drop nothing with combining in the 1 degree sweep, and 159 also drop nothing without it, so the choice rests on the margins. The RTL uses the map that ranks first::

   bank[2] = x[2] ^ y[1]
   bank[1] = x[1] ^ y[0] ^ y[1]
   bank[0] = x[0] ^ y[2]

In the script this map is ``M234`` (``CHOSEN_MATRIX``). The digits give the rows of ``M`` for bank bits 2, 1 and 0, each in octal as a mask of ``y[2:0]``. It drops nothing in any swept case, with or without combining, and has four XOR terms. Its largest queue occupancy is 5 entries with combining and 6 without. Three other maps (``M164``, ``M134`` and ``M146``) reach the same occupancies with four XOR terms too, and only their longest slow readout, longer by one or two core cycles, puts them behind. ``M143`` also drops nothing and has four terms, but reaches 8 entries without combining (pitch 1.4, 0.25 cell per frame, near 64 and 244 degrees), so it ranks last of the eleven. The RTL takes ``M234`` for those two more free entries at the same gate count. The 1 degree sweep had put ``M523`` first, with 5 entries without combining, but the 0.1 degree sweep finds 6 for it, which is why the ranking rests on the finer sweep.

Results
-------

The figures from here on come from the same full run, ``python3 model/queue_model.py --spots 10 --processes 6``, unless a quick run is named. Each row of the table below covers the whole turn in 0.1 degree steps at all seven pitches, which is 25,200 cases, for the RTL's map ``M234`` with combining. It drops nothing in any case. ``model/results/chosen.csv`` gives the same by pitch, with the samples outside the window.

.. list-table::
   :header-rows: 1

   * - Motion (cells per frame)
     - Drops
     - Largest occupancy
     - Cases with a held close
     - Longest readout (core cycles)
   * - 0
     - 0
     - 4
     - 0
     - 512
   * - 0.05
     - 0
     - 5
     - 0
     - 516
   * - 0.1
     - 0
     - 5
     - 0
     - 521
   * - 0.25
     - 0
     - 5
     - 13,652
     - 535
   * - 0.5
     - 0
     - 5
     - 25,200
     - 545
   * - 0.75
     - 0
     - 5
     - 25,200
     - 534
   * - 1.0
     - 0
     - 5
     - 25,200
     - 536

The shortlist after the 0.1 degree sweep is below in rank order. Every map in it drops nothing with combining. Occupancy is the largest over all cases. The last column is the longest readout at 0.1 cell per frame or less.

.. list-table::
   :header-rows: 1

   * - Map
     - Drops without combining
     - Occupancy with combining
     - Occupancy without combining
     - XOR terms
     - Readout (core cycles)
   * - ``x2^y1, x1^y0^y1, x0^y2`` (RTL)
     - 0
     - 5
     - 6
     - 4
     - 521
   * - ``x2^y0, x1^y1^y2, x0^y2``
     - 0
     - 5
     - 6
     - 4
     - 522
   * - ``x2^y0, x1^y0^y1, x0^y2``
     - 0
     - 5
     - 6
     - 4
     - 523
   * - ``x2^y0, x1^y2, x0^y1^y2``
     - 0
     - 5
     - 6
     - 4
     - 523
   * - ``x2^y0, x1^y0^y1, x0^y1^y2``
     - 0
     - 5
     - 6
     - 5
     - 521
   * - ``x2^y1, x1^y0^y1, x0^y1^y2``
     - 0
     - 5
     - 6
     - 5
     - 522
   * - ``x2^y0^y2, x1^y1, x0^y0^y1``
     - 0
     - 5
     - 6
     - 5
     - 524
   * - ``x2^y0^y1^y2, x1^y1^y2, x0^y2``
     - 0
     - 5
     - 6
     - 6
     - 521
   * - ``x2^y0^y1^y2, x1^y1, x0^y0^y1``
     - 0
     - 5
     - 6
     - 6
     - 522
   * - ``x2^y0^y2, x1^y2, x0^y1^y2``
     - 0
     - 6
     - 6
     - 5
     - 520
   * - ``x2^y0, x1^y2, x0^y0^y1`` (``M143``)
     - 0
     - 5
     - 8
     - 4
     - 520

The largest occupancy of the RTL's map is 5 entries with combining and 6 without. So the queue depth of 16 stands, with a margin of 11 entries in normal operation and 10 when combining does not help. Because the full test uses the start-of-cycle level, a queue as deep as the largest occupancy would have behaved exactly the same in these runs. The RTL's map was also swept in 1 degree steps from three other head starts, (0.05, 0.05), (0.5, 0.5) and (0.83, 0.17) cells, with no drop and a largest occupancy of 5.

Window period and sweep rate
----------------------------

The port carries one beat of four cells per core cycle, which is 16 cells per quarter cycle whatever the spot count. A buffer of 2,048 cells therefore needs at least 512 core cycles (128 quarter cycles) to leave. With the drain wait of 44 cycles, the shortest window period is 556 core cycles (139 quarter cycles). Under load the readout takes only the bank cycles that the queues leave free. With combining the model shows readouts of up to 521 core cycles at 0.1 cell per frame or less and up to 545 core cycles from 0.25 to 1.0 cell per frame.

A window lasts while the head travels a distance ``d`` across it, which is ``4d / m`` core cycles at a motion of ``m`` cells per frame. The line of spots spans about ``9 * pitch * |cos t| + 1`` cells in x and ``9 * pitch * |sin t| + 1`` cells in y, so ``d`` is roughly the smaller of ``(64 - span x) / |sin t|`` and ``(32 - span y) / |cos t|``. The window period must cover the readout, so the fastest sweep the map can follow is ``m = 4d / 556``, about ``d / 139`` cells per frame. The model measures ``d`` from the shortest window period at 0.05 cell per frame. ``model/results/sweep_limit.csv`` lists more angles.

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
     - 45
     - 35.35
     - 0.254
     - 0.1
   * - 1.0
     - 60
     - 47.0
     - 0.338
     - 0.25
   * - 1.0
     - 90
     - 63.35
     - 0.456
     - 0.25
   * - 1.0
     - 161.9 (worst)
     - 29.7
     - 0.214
     - 0.1
   * - 1.5
     - 0
     - 31.4
     - 0.226
     - 0.1
   * - 1.5
     - 26.5 (worst)
     - 27.95
     - 0.201
     - 0.1
   * - 1.5
     - 45
     - 30.6
     - 0.220
     - 0.1
   * - 1.5
     - 90
     - 63.35
     - 0.456
     - 0.25

So the host can follow the head at up to about ``d / 139`` cells per frame, 0.20 to 0.46 by angle and pitch. Every buffer empties within the window period up to 0.1 cell per frame at every angle and pitch. Above ``d / 139`` cells per frame closes are held, and the samples that fall outside the open window meanwhile are lost (2.6% of all samples at 0.25 cell per frame and 62% at 1.0, with combining).

The bank map and the queue depth cannot change this limit. The whole window leaves through the port, and a window ``w`` cells wide along the line of spots and ``h`` cells deep along the motion takes at least ``w * h / 4`` core cycles to leave, while the head crosses it in ``4h / m``. The port alone therefore limits the motion to about ``16 / w`` cells per frame, where ``w`` is 64 cells at 0 degrees and 32 cells at 90 degrees. Only a window closer to the span of the line itself, at most 14.5 cells at pitch 1.5, would raise the limit, and the window size is fixed by the bank address.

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
     - Readouts finished
     - Longest readout
     - Largest occupancy
   * - singular
     - 90, 1.3, 0.25
     - no
     - 17,120
     - 0
     - 5
     - 5
     - 1,245
     - 3
   * - RTL map
     - 90, 1.3, 0.25
     - no
     - 20,470
     - 0
     - 0
     - 7
     - 512
     - 2
   * - singular
     - 90, 1.3, 0.25
     - yes
     - 5,120
     - 0
     - 0
     - 7
     - 536
     - 3
   * - singular
     - 90, 1.3, 0
     - no
     - 10,230
     - 0
     - 1
     - 0
     - 3,028
     - 3
   * - RTL map
     - 90, 1.3, 0
     - no
     - 10,230
     - 0
     - 0
     - 3
     - 513
     - 2
   * - linear
     - 45, 1.414, 0.05
     - no
     - 18,271
     - 1,610
     - 1
     - 1
     - 3,410
     - 16
   * - RTL map
     - 45, 1.414, 0.05
     - no
     - 19,190
     - 0
     - 0
     - 2
     - 698
     - 3
   * - linear
     - 45, 1.414, 0.05
     - yes
     - 1,350
     - 0
     - 0
     - 2
     - 532
     - 4

At 90 degrees and pitch 1.3, four of the ten spots fall in rows with the same ``y mod 4``. The singular matrix puts them into one bank, which then gets an operation in every cycle and never starts a cycle empty, and half of all beats need that bank. The readout at 0.25 cell per frame therefore takes 1,245 core cycles instead of 512, and five closes are held while 3,350 samples fall outside the window. It moves at all only because the head leaves the held window and its samples stop. With the head at rest no readout finishes in the whole run, and the one that started is still running 3,028 cycles later. Combining hides the fault at 0.25 cell per frame, since a lane then sends one operation per cell. At pitch 1.0 the ten spots spread over the four banks more evenly, and the singular matrix only slows the readout.

The linear map puts the spots of a 45 degree line into two banks, because a (1, 1) step moves its bank by 4, so each of the two gets five operations a frame. At 0.05 cell per frame without combining it drops 1,610 of 18,271 operations. At 0.25 cell per frame the line crosses cell edges every few frames, which moves the load to another pair of banks, and the queues keep up, so the run uses the slower motion. The script checks that the singular matrix's readout takes more than 1,024 cycles at 0.25 cell per frame and that no readout finishes at rest, and that the linear map drops. The same runs also fail with ``--spots 16``.

Running the model
-----------------

.. code-block:: sh

   python3 model/queue_model.py --quick
   python3 model/queue_model.py --processes 6

The quick run takes about 8 seconds. It repeats the runs that must fail and sweeps the chosen map in 5 degree steps over all pitches and motions, with combining and, from 0.25 cell per frame up, without it. The full run took 840 and 943 seconds in two runs on six processes, on a machine that was running other jobs. It sweeps all 168 matrices, the shortlist and the extra head starts, and writes the CSV files below, each headed by the command that made it. ``--spots`` sets the spot count, 10 by default and at most 16. ``--map`` checks another map (a label such as ``M421``, or ``linear3``), and ``--processes`` sets the process count, the calling process included, 4 by default and at most 6. The exit status is 1 when the checked map drops in any swept case or when a run that must fail does not. For example ``--quick --map M421`` (bank equal to ``x XOR y``) exits with 1, because it drops 7,249 operations without combining.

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

The per-case figures of the chosen map and the raw sweep arrays go to ``build/queue_model``, or to the folder given by ``--scratch``.

Limits of the model
-------------------

The scan angle is fixed within a case and the head moves in a straight line, so the curvature of the track near the wafer centre is not modelled. The spots form an evenly spaced line centred on the head, and their positions are exact. Noise that moves a spot across a cell edge and back defeats combining, and the runs without combining cover that from 0.25 cell per frame up. Below 0.25 cell per frame the result rests on combining. The model keeps ``swath_ready`` high and uses its own window placement for the host. The results here are for ten spots only. The lane pipeline and the merge stages are left out. The drain wait stands in for the former, and the merge stages add at most three cycles before readout can start. A held close takes effect at the first frame after the readout ends, where the interface asks for at least three core edges. The clear after a core reset is not modelled.
