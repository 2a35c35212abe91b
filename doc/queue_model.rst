Bank queue model
================

The bank queue model is a cycle-level model of the path from the spot lanes through the serializer, the crossbar and the bank queues to the merge engines, together with the line readout that shares the banks. We use it to rank the bank maps and to check the queue depth of 16. It is ``model/queue_model.py`` (Python 3 with NumPy) and simulates many cases side by side. A queue is kept as a count of entries, because a merge engine serves one queue head per core cycle whatever the head holds. The spot count is an option of the script (``--spots``, 16 by default), and every figure in this document is for sixteen spots, the block's spot count. Each figure names the run that made it. The full run is ``python3 model/queue_model.py --spots 16 --map M234 --processes 4``, and the quick run is ``python3 model/queue_model.py --quick --spots 16`` (section Running the model).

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
     - Core cycle ``p`` of a frame carries lanes ``4p`` to ``4p + 3``, one per stream. With sixteen spots every lane sends, so each of the four cycles of a frame carries four lanes.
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

A sweep in 1 degree steps over all 168 matrices gives a shortlist of ten, which a sweep in 0.1 degree steps then ranks together with the RTL's map ``M234`` and ``M143``, the map of the first sixteen-spot design. In the full run (``python3 model/queue_model.py --spots 16 --map M234 --processes 4``), 166 of the 168 matrices drop nothing with combining in the 1 degree sweep, and 70 also drop nothing without it. The two that drop with combining are ``M421`` and ``M621``.

The RTL keeps the map of the earlier release::

   bank[2] = x[2] ^ y[1]
   bank[1] = x[1] ^ y[0] ^ y[1]
   bank[0] = x[0] ^ y[2]

In the script this map is ``M234`` (``CHOSEN_MATRIX``). The digits give the rows of ``M`` for bank bits 2, 1 and 0, each in octal as a mask of ``y[2:0]``. It has four XOR terms. With combining it drops nothing in any swept case, and its largest queue occupancy is 8 of the 16 entries. Without combining it drops 14 operations in 7 of the 100,800 cases of the 0.1 degree sweep (four motions of 25,200 cases each). All seven are at 0.25 cell per frame from the head start (0.31, 0.62), and in each the occupancy reaches 16 entries:

.. list-table::
   :header-rows: 1

   * - Pitch (cells)
     - Scan angle (degrees)
     - Drops
   * - 1.4
     - 46.2
     - 1
   * - 1.4
     - 46.3
     - 1
   * - 1.4
     - 46.5
     - 2
   * - 1.4
     - 314.2
     - 2
   * - 1.414
     - 314.2
     - 2
   * - 1.414
     - 314.3
     - 5
   * - 1.414
     - 314.8
     - 1

The cases are taken from the sweep arrays that the full run writes to its scratch folder (section Running the model). The 1 degree sweep does not reach these angles: there ``M234`` drops nothing without combining, reaches 14 entries, and ranks 28th of the 168 matrices. In the 0.1 degree sweep it ranks last of the twelve maps, behind ``M164``, the only other map of the shortlist that drops without combining (12 operations).

The map that ranks first at sixteen spots is ``M274``::

   bank[2] = x[2] ^ y[1]
   bank[1] = x[1] ^ y[0] ^ y[1] ^ y[2]
   bank[0] = x[0] ^ y[2]

It drops nothing in any swept case, with or without combining, and reaches 8 entries with combining and 13 without, with five XOR terms. ``M143`` drops nothing either and reaches 15 entries without combining, as do the other drop-free maps of the shortlist with four XOR terms. The 1 degree sweep had put ``M325`` first, with 12 entries without combining, but the 0.1 degree sweep finds 15 for it, which is why the ranking rests on the finer sweep.

The RTL keeps ``M234`` all the same, because every value at the block's ports must stay as in the earlier release, which used ``M234``. The bank map decides in which cycles the readout finds its banks free, so another map would change the cycles in which readout beats leave the block. ``M274`` would not drop in the cases above. With ``M234`` these cases rest on combining, like every case below 0.25 cell per frame.

Results
-------

The figures from here on come from the same full run, ``python3 model/queue_model.py --spots 16 --map M234 --processes 4``, unless a quick run is named. Each row of the table below covers the whole turn in 0.1 degree steps at all seven pitches, which is 25,200 cases, for the RTL's map ``M234`` with combining. It drops nothing in any case. ``model/results/chosen.csv`` gives the same by pitch, with the samples outside the window.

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
     - 6
     - 0
     - 529
   * - 0.1
     - 0
     - 6
     - 0
     - 552
   * - 0.25
     - 0
     - 7
     - 18,565
     - 585
   * - 0.5
     - 0
     - 7
     - 25,200
     - 587
   * - 0.75
     - 0
     - 8
     - 25,200
     - 584
   * - 1.0
     - 0
     - 8
     - 25,200
     - 592

Without combining the same run prints the following for ``M234``, again 25,200 cases a row. The drops are the seven cases listed in section Bank map.

.. list-table::
   :header-rows: 1

   * - Motion (cells per frame)
     - Drops
     - Cases with drops
     - Largest occupancy
     - Cases with a held close
     - Longest readout (core cycles)
   * - 0.25
     - 14
     - 7
     - 16
     - 22,778
     - 1,194
   * - 0.5
     - 0
     - 0
     - 10
     - 25,200
     - 761
   * - 0.75
     - 0
     - 0
     - 10
     - 25,200
     - 669
   * - 1.0
     - 0
     - 0
     - 8
     - 25,200
     - 599

The shortlist after the 0.1 degree sweep is below in rank order (``model/results/shortlist.csv``). Every map in it drops nothing with combining. Occupancy is the largest over all cases. The last column is the longest readout at 0.1 cell per frame or less.

.. list-table::
   :header-rows: 1

   * - Map
     - Drops without combining
     - Occupancy with combining
     - Occupancy without combining
     - XOR terms
     - Readout (core cycles)
   * - ``x2^y1, x1^y0^y1^y2, x0^y2`` (``M274``)
     - 0
     - 8
     - 13
     - 5
     - 547
   * - ``x2^y1, x1^y0^y2, x0^y1^y2`` (``M256``)
     - 0
     - 8
     - 14
     - 5
     - 545
   * - ``x2^y0, x1^y1, x0^y0^y1^y2`` (``M127``)
     - 0
     - 8
     - 14
     - 5
     - 547
   * - ``x2^y0^y2, x1^y1, x0^y0^y1`` (``M523``)
     - 0
     - 8
     - 14
     - 5
     - 562
   * - ``x2^y0, x1^y2, x0^y0^y1`` (``M143``)
     - 0
     - 8
     - 15
     - 4
     - 532
   * - ``x2^y0, x1^y0^y2, x0^y1`` (``M152``)
     - 0
     - 8
     - 15
     - 4
     - 546
   * - ``x2^y1^y2, x1^y0, x0^y2`` (``M614``)
     - 0
     - 8
     - 15
     - 4
     - 548
   * - ``x2^y0, x1^y1, x0^y0^y2`` (``M125``)
     - 0
     - 8
     - 15
     - 4
     - 549
   * - ``x2^y0^y1, x1^y1, x0^y0^y2`` (``M325``)
     - 0
     - 8
     - 15
     - 5
     - 546
   * - ``x2^y0^y1^y2, x1^y0, x0^y2`` (``M714``)
     - 0
     - 8
     - 15
     - 5
     - 546
   * - ``x2^y0, x1^y1^y2, x0^y2`` (``M164``)
     - 12
     - 8
     - 16
     - 4
     - 552
   * - ``x2^y1, x1^y0^y1, x0^y2`` (``M234``), RTL
     - 14
     - 8
     - 16
     - 4
     - 552

The largest occupancy of the RTL's map is 8 entries with combining, so the queue depth of 16 leaves a margin of 8 entries in normal operation. When combining does not help, the margin is gone at 0.25 cell per frame in the cases of section Bank map, and the queues drop. From 0.5 cell per frame up the largest occupancy without combining is 10 entries. Because the full test uses the start-of-cycle level, a queue as deep as the largest occupancy would have behaved exactly the same in the runs without drops. The RTL's map was also swept with combining in 1 degree steps from three other head starts, (0.05, 0.05), (0.5, 0.5) and (0.83, 0.17) cells, with no drop and a largest occupancy of 8.

Window period and sweep rate
----------------------------

The port carries one beat of four cells per core cycle, which is 16 cells per quarter cycle whatever the spot count. A buffer of 2,048 cells therefore needs at least 512 core cycles (128 quarter cycles) to leave. With the drain wait of 44 cycles, the shortest window period is 556 core cycles (139 quarter cycles). Under load the readout takes only the bank cycles that the queues leave free. With combining the model shows readouts of up to 552 core cycles at 0.1 cell per frame or less and up to 592 core cycles from 0.25 to 1.0 cell per frame.

A window lasts while the head travels a distance ``d`` across it, which is ``4d / m`` core cycles at a motion of ``m`` cells per frame. The line of spots spans about ``15 * pitch * |cos t| + 1`` cells in x and ``15 * pitch * |sin t| + 1`` cells in y, so ``d`` is roughly the smaller of ``(64 - span x) / |sin t|`` and ``(32 - span y) / |cos t|``. The window period must cover the readout, so the fastest sweep the map can follow is ``m = 4d / 556``, about ``d / 139`` cells per frame. The model measures ``d`` from the shortest window period at 0.05 cell per frame. The table lists the angles of ``model/results/sweep_limit.csv`` at 0, 45, 60 and 90 degrees and the worst angle of each pitch, and the file lists more angles.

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
     - 90
     - 63.35
     - 0.456
     - 0.25
   * - 1.5
     - 134.6 (worst)
     - 21.35
     - 0.154
     - 0.1

Over every swept angle and all seven pitches, the per-case file of the same run (``chosen_cases.csv`` in its scratch folder) gives ``d`` from 21.35 cells (pitch 1.5, 134.6 degrees) to 63.7 cells (270 degrees, every pitch). So the host can follow the head at up to about ``d / 139`` cells per frame, 0.154 to 0.458 by angle and pitch. Every buffer empties within the window period up to 0.1 cell per frame at every angle and pitch: no case from 0 to 0.1 cell per frame holds a close. Above ``d / 139`` cells per frame closes are held, and the samples that fall outside the open window meanwhile are lost. With combining that is 5.1% of all samples at 0.25 cell per frame (15,756,683 of 309,657,600) and 66.6% at 1.0 (206,230,075 of 309,657,600), from the outside counts in ``model/results/chosen.csv`` and 16 samples a frame for 768 frames in each of the 25,200 cases.

The bank map and the queue depth cannot change this limit. The whole window leaves through the port, and a window ``w`` cells wide along the line of spots and ``h`` cells deep along the motion takes at least ``w * h / 4`` core cycles to leave, while the head crosses it in ``4h / m``. The port alone therefore limits the motion to about ``16 / w`` cells per frame, where ``w`` is 64 cells at 0 degrees and 32 cells at 90 degrees. Only a window closer to the span of the line itself, at most 23.5 cells at pitch 1.5, would raise the limit, and the window size is fixed by the bank address.

Runs that must fail
-------------------

Both full and quick runs repeat the two known failures, so that the model is seen to fail on a bad map. The first matrix is the singular ``{x2^y0, x1, x0^y0^y1}``. The linear map is ``(x + 3y) mod 8``. The figures below are from the quick run ``python3 model/queue_model.py --quick --spots 16``, and the full run's ``model/results/failures.csv`` holds the same rows.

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
     - 24,672
     - 0
     - 5
     - 5
     - 1,381
     - 10
   * - RTL map
     - 90, 1.3, 0.25
     - no
     - 32,752
     - 0
     - 0
     - 7
     - 896
     - 2
   * - singular
     - 90, 1.3, 0.25
     - yes
     - 8,192
     - 0
     - 0
     - 7
     - 615
     - 4
   * - singular
     - 90, 1.3, 0
     - no
     - 16,368
     - 3,041
     - 1
     - 0
     - 3,028
     - 16
   * - RTL map
     - 90, 1.3, 0
     - no
     - 16,368
     - 0
     - 2
     - 2
     - 1,025
     - 2
   * - linear
     - 45, 1.414, 0.05
     - no
     - 27,649
     - 10,196
     - 2
     - 1
     - 3,406
     - 16
   * - RTL map
     - 45, 1.414, 0.05
     - no
     - 30,704
     - 0
     - 0
     - 3
     - 1,119
     - 6
   * - linear
     - 45, 1.414, 0.05
     - yes
     - 2,160
     - 0
     - 0
     - 3
     - 557
     - 6

At 90 degrees and pitch 1.3, six of the sixteen spots fall in rows with the same ``y mod 4``. The singular matrix puts them into one bank, and half of all beats need that bank. The load on that bank delays the readout: at 0.25 cell per frame it takes 1,381 core cycles instead of 512, and five closes are held while 8,080 samples fall outside the window. It moves at all only because the head leaves the held window and its samples stop. With the head at rest the bank gets six operations a frame, more than the four that its merge engine serves, so its queue fills and drops 3,041 of 16,368 operations, no readout finishes in the whole run, and the one that started is still running 3,028 cycles later. Combining hides the fault at 0.25 cell per frame, since a lane then sends one operation per cell.

The linear map puts the spots of a 45 degree line into two banks, because a (1, 1) step moves its bank by 4, so each of the two gets eight operations a frame, twice what its merge engine serves. At 0.05 cell per frame without combining it drops 10,196 of 27,649 operations. The script checks that the singular matrix's readout takes more than 1,024 cycles at 0.25 cell per frame and that no readout finishes at rest, and that the linear map drops. The same runs also fail at ten spots (``python3 model/queue_model.py --quick --spots 10``).

The RTL's map drops nothing in these runs, but without combining its readouts take longer than the unloaded 512 core cycles: 896 at 90 degrees and 0.25 cell per frame, and 1,119 at 45 degrees and 0.05 cell per frame. With the head at rest a readout takes longer than the 1,024 core cycles between the model's closes, so two closes are held and a readout is still running at the end of the case.

Running the model
-----------------

.. code-block:: sh

   python3 model/queue_model.py --quick --spots 16
   python3 model/queue_model.py --spots 16 --map M234 --processes 4

The quick run took 6 seconds and exits with 0. It repeats the runs that must fail and sweeps the RTL's map in 5 degree steps over all pitches and motions, with combining and, from 0.25 cell per frame up, without it. Its 5 degree steps miss the angles at which ``M234`` drops without combining, so it finds no drop, with a largest occupancy of 7 entries with combining and 14 without. ``--quick`` without ``--spots`` is the same run.

The full run took 1,456 seconds on four processes, on a machine that was running other jobs. It sweeps all 168 matrices, the shortlist and the extra head starts, and writes the CSV files below, each headed by the command that made it with the options that change its results. ``--map M234`` makes ``M234`` the checked map. The sweep of every matrix and the ranking are the same without it, since the shortlist always takes ``M234`` and ``M143``. The run exits with 1, because ``M234`` drops 14 operations without combining. That exit status is the expected result for the RTL's map. Without ``--map`` the full run checks the map that ranks first, ``M274``, and ``python3 model/queue_model.py --spots 16 --processes 4`` exits with 0 (1,452 seconds on four processes).

``--spots`` sets the spot count, 16 by default and at most 16. ``--map`` checks another map (a label such as ``M421``, or ``linear3``), and ``--processes`` sets the process count, the calling process included, 4 by default and at most 6. The exit status is 1 when the checked map drops in any swept case or when a run that must fail does not. For example ``python3 model/queue_model.py --quick --spots 16 --map M421`` (bank equal to ``x XOR y``) exits with 1, because it drops 40,158 operations, 129 of them with combining.

.. list-table::
   :header-rows: 1

   * - File in ``model/results``
     - Contents
   * - ``coarse.csv``
     - every invertible matrix from the 1 degree sweep, in rank order
   * - ``shortlist.csv``
     - the shortlist from the 0.1 degree sweep, in rank order
   * - ``chosen.csv``
     - the checked map (``M234``) by pitch and motion
   * - ``sweep_limit.csv``
     - travel per window and the fastest motion, by angle and pitch
   * - ``failures.csv``
     - the runs that must fail

The per-case figures of the checked map (``chosen_cases.csv``) and the raw sweep arrays with and without combining go to ``build/queue_model``, or to the folder given by ``--scratch``.

Limits of the model
-------------------

The scan angle is fixed within a case and the head moves in a straight line, so the curvature of the track near the wafer centre is not modelled. The spots form an evenly spaced line centred on the head, and their positions are exact. Noise that moves a spot across a cell edge and back defeats combining, and the runs without combining cover that from 0.25 cell per frame up. Below 0.25 cell per frame the result rests on combining, and with ``M234`` it does so at 0.25 cell per frame too, in the cases of section Bank map. The model keeps ``swath_ready`` high and uses its own window placement for the host. The results here are for sixteen spots only. The lane pipeline and the merge stages are left out. The drain wait stands in for the former, and the merge stages add at most three cycles before readout can start. A held close takes effect at the first frame after the readout ends, where the interface asks for at least three core edges. The clear after a core reset is not modelled.
