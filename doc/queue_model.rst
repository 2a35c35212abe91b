Bank queue model
================

The bank queue model is a cycle-level model of the path from the spot lanes through the serializer, the crossbar and the bank queues to the merge engines, together with the line readout that shares the banks. We use it to rank the bank maps and to check the queue depth of 16. It is ``model/queue_model.py`` (Python 3 with NumPy) and simulates many cases side by side. A queue is kept as a count of entries, because a merge engine serves one queue head per core cycle whatever the head holds. The spot count is an option of the script (``--spots``, 16 by default), and every figure in this document is for sixteen spots, the block's spot count. Each figure names the run that made it. The full run is ``python3 model/queue_model.py --spots 16 --processes 4``, the jitter runs start with ``python3 model/queue_model.py --jitter-only`` (section Encoder jitter), and the quick run is ``python3 model/queue_model.py --quick --spots 16`` (section Running the model). The block uses the bank map ``M274`` from release 2.1, and the full and quick runs check that map. Release 2.0 used ``M234``, which drops under encoder jitter.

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

Every matrix is swept over the whole turn at pitch 1.0, 1.1, 1.2, 1.3, 1.4, 1.414 and 1.5 cells and motion 0, 0.05, 0.1, 0.25, 0.5, 0.75 and 1.0 cell per frame, with combining. Each map is also run without combining from 0.25 to 1.0 cell per frame. There every in-window sample is an operation, so every lane sends one operation in every frame, the most that the lanes can send, and always to the cell of its own spot. This run is an upper bound of the traffic with combining switched off. It is not a model of noise, and the block never sees this traffic, because a valid sample in the pending cell always joins the pending operation (interface document, section Combining). Noise that the block does see is encoder jitter, which section Encoder jitter covers with combining as the lanes do it. The maps are ranked by the following, in order:

#. drops with combining
#. drops without combining
#. the largest queue occupancy with or without combining, which sets the margin of the 16-entry queue
#. the largest occupancy with combining
#. the number of XOR terms, since each is a gate on the bank select of every crossbar stream
#. the longest readout at 0.1 cell per frame or less

A sweep in 1 degree steps over all 168 matrices gives a shortlist of ten, which a sweep in 0.1 degree steps then ranks together with ``M274``, release 2.0's map ``M234`` and ``M143``, the map of the first sixteen-spot design. In the full run (``python3 model/queue_model.py --spots 16 --processes 4``), 166 of the 168 matrices drop nothing with combining in the 1 degree sweep, and 70 also drop nothing without it. The two that drop with combining are ``M421`` and ``M621``.

Release 2.0 kept the map of the earlier release::

   bank[2] = x[2] ^ y[1]
   bank[1] = x[1] ^ y[0] ^ y[1]
   bank[0] = x[0] ^ y[2]

In the script this map is ``M234`` (``RELEASE_2_0_MATRIX``). The digits give the rows of ``M`` for bank bits 2, 1 and 0, each in octal as a mask of ``y[2:0]``. It has four XOR terms. With combining it drops nothing in any swept case, and its largest queue occupancy is 8 of the 16 entries. Without combining it drops 14 operations in 7 of the 100,800 cases of the 0.1 degree sweep (four motions of 25,200 cases each). All seven are at 0.25 cell per frame from the head start (0.31, 0.62), and in each the occupancy reaches 16 entries:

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

The map that ranks first at sixteen spots is ``M274``, the block's map from release 2.1 (``CHOSEN_MATRIX`` in the script)::

   bank[2] = x[2] ^ y[1]
   bank[1] = x[1] ^ y[0] ^ y[1] ^ y[2]
   bank[0] = x[0] ^ y[2]

It drops nothing in any swept case, with or without combining, and reaches 8 entries with combining and 13 without, with five XOR terms. ``M143`` drops nothing either and reaches 15 entries without combining, as do the other drop-free maps of the shortlist with four XOR terms. The 1 degree sweep had put ``M325`` first, with 12 entries without combining, but the 0.1 degree sweep finds 15 for it, which is why the ranking rests on the finer sweep.

Release 2.0 kept ``M234`` all the same, because every value at the block's ports had to stay as in the earlier release. The bank map decides in which cycles the readout finds its banks free, so a change of map changes the cycles in which readout beats leave the block. The seven cases above come from traffic that the lanes cannot send. Encoder jitter, which the block does see, decides the change. With combining as the lanes do it, ``M234`` fills a queue in seven of the twelve swept pairs of amplitude and motion and drops in five of them, and ``M274`` drops in none and keeps at least two entries free in six of those seven (section Encoder jitter). The block therefore changes to ``M274`` in release 2.1.

Results
-------

The figures of this section and the next come from the same full run, ``python3 model/queue_model.py --spots 16 --processes 4``, which checks the block's map, ``M274``. Each row of the table below covers the whole turn in 0.1 degree steps at all seven pitches, which is 25,200 cases, for ``M274`` with combining. It drops nothing in any case. ``model/results/chosen.csv`` gives the same by pitch, with the samples outside the window.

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
     - 525
   * - 0.1
     - 0
     - 6
     - 0
     - 547
   * - 0.25
     - 0
     - 6
     - 18,571
     - 577
   * - 0.5
     - 0
     - 7
     - 25,200
     - 594
   * - 0.75
     - 0
     - 8
     - 25,200
     - 589
   * - 1.0
     - 0
     - 8
     - 25,200
     - 597

Without combining the same run prints the following for ``M274``, again 25,200 cases a row. It drops nothing here either. ``M234`` drops in seven cases at 0.25 cell per frame, which section Bank map lists.

.. list-table::
   :header-rows: 1

   * - Motion (cells per frame)
     - Drops
     - Largest occupancy
     - Cases with a held close
     - Longest readout (core cycles)
   * - 0.25
     - 0
     - 13
     - 22,649
     - 1,201
   * - 0.5
     - 0
     - 10
     - 25,200
     - 765
   * - 0.75
     - 0
     - 11
     - 25,200
     - 670
   * - 1.0
     - 0
     - 9
     - 25,200
     - 603

The shortlist after the 0.1 degree sweep is below in rank order (``model/results/shortlist.csv``). Every map in it drops nothing with combining. Occupancy is the largest over all cases. The last column is the longest readout at 0.1 cell per frame or less.

.. list-table::
   :header-rows: 1

   * - Map
     - Drops without combining
     - Occupancy with combining
     - Occupancy without combining
     - XOR terms
     - Readout (core cycles)
   * - ``x2^y1, x1^y0^y1^y2, x0^y2`` (``M274``), release 2.1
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
   * - ``x2^y1, x1^y0^y1, x0^y2`` (``M234``), release 2.0
     - 14
     - 8
     - 16
     - 4
     - 552

The largest occupancy of ``M274`` and ``M234`` is 8 entries with combining and without jitter, so the queue depth of 16 leaves a margin of 8 entries on an exact track. Without combining ``M274`` reaches 13 entries at 0.25 cell per frame and at most 11 from 0.5 cell per frame up, while ``M234`` uses the whole queue at 0.25 cell per frame in the cases of section Bank map, and drops. Because the full test uses the start-of-cycle level, a queue as deep as the largest occupancy would have behaved exactly the same in the runs without drops. The full run also sweeps ``M274`` with combining in 1 degree steps from three other head starts, (0.05, 0.05), (0.5, 0.5) and (0.83, 0.17) cells, with no drop and a largest occupancy of 8 from each. The earlier full run with ``--map M234`` (``python3 model/queue_model.py --spots 16 --map M234 --processes 4``) gave the same for ``M234``.

Window period and sweep rate
----------------------------

The port carries one beat of four cells per core cycle, which is 16 cells per quarter cycle whatever the spot count. A buffer of 2,048 cells therefore needs at least 512 core cycles (128 quarter cycles) to leave. The first beat is valid 50 core cycles after the switch (``READOUT`` rises 45 core cycles after the switch at the earliest, and ``swath_valid`` 5 core edges later), so with no stall the last beat is taken 562 cycles after the switch, and the next close switches at the first quarter edge at least three core edges later. The shortest window period is therefore 568 core cycles (142 quarter cycles). Under load the readout takes only the bank cycles that the queues leave free. With combining the full run gives ``M274`` readouts of up to 547 core cycles at 0.1 cell per frame or less and up to 597 core cycles from 0.25 to 1.0 cell per frame.

A window lasts while the head travels a distance ``d`` across it, which is ``4d / m`` core cycles at a motion of ``m`` cells per frame. The line of spots spans about ``15 * pitch * |cos t| + 1`` cells in x and ``15 * pitch * |sin t| + 1`` cells in y, so ``d`` is roughly the smaller of ``(64 - span x) / |sin t|`` and ``(32 - span y) / |cos t|``. The window period must cover the readout, so the fastest sweep the map can follow is ``m = 4d / 568``, about ``d / 142`` cells per frame. The full run (``python3 model/queue_model.py --spots 16 --processes 4``) measures ``d`` for ``M274`` from the shortest window period at 0.05 cell per frame. The table lists the angles of ``model/results/sweep_limit.csv`` at 0, 45, 60 and 90 degrees and the worst angle of each pitch, and the file lists more angles. The file's ``fastest_motion`` column divides by the readout and drain alone (556 core cycles), so it reads about 2% higher than the table.

.. list-table::
   :header-rows: 1

   * - Pitch (cells)
     - Scan angle (degrees)
     - Travel ``d`` (cells)
     - Fastest motion, ``4d / 568`` (cells per frame)
     - Fastest swept motion without a held close
   * - 1.0
     - 0
     - 31.4
     - 0.221
     - 0.1
   * - 1.0
     - 27.9 (worst)
     - 27.15
     - 0.191
     - 0.1
   * - 1.0
     - 45
     - 29.65
     - 0.209
     - 0.1
   * - 1.0
     - 60
     - 37.8
     - 0.266
     - 0.25
   * - 1.0
     - 90
     - 63.35
     - 0.446
     - 0.25
   * - 1.5
     - 0
     - 31.4
     - 0.221
     - 0.1
   * - 1.5
     - 45
     - 21.85
     - 0.154
     - 0.1
   * - 1.5
     - 90
     - 63.35
     - 0.446
     - 0.25
   * - 1.5
     - 134.6 (worst)
     - 21.35
     - 0.150
     - 0.1

Over every swept angle and all seven pitches, the per-case file of the same run (``chosen_cases.csv`` in its scratch folder) gives ``d`` from 21.35 cells (pitch 1.5, 134.6 degrees) to 63.7 cells (270 degrees, every pitch). So the host can follow the head at up to about ``d / 142`` cells per frame, 0.150 to 0.449 by angle and pitch. Without jitter every buffer empties within the window period up to 0.1 cell per frame at every angle and pitch, and no case from 0 to 0.1 cell per frame holds a close. Jitter of 0.5 cell holds a few closes at 0.1 cell per frame (section Encoder jitter). Above ``d / 142`` cells per frame closes are held, and the samples that fall outside the open window meanwhile are lost. With combining that is 5.1% of all samples at 0.25 cell per frame (15,790,875 of 309,657,600) and 66.7% at 1.0 (206,621,745 of 309,657,600) for ``M274``, from the outside counts in ``model/results/chosen.csv`` and 16 samples a frame for 768 frames in each of the 25,200 cases. The earlier full run with ``--map M234`` (``python3 model/queue_model.py --spots 16 --map M234 --processes 4``) gave 5.1% and 66.6% for ``M234``.

The bank map and the queue depth cannot change this limit. The whole window leaves through the port, and a window ``w`` cells wide along the line of spots and ``h`` cells deep along the motion takes at least ``w * h / 4`` core cycles to leave, while the head crosses it in ``4h / m``. The port alone therefore limits the motion to about ``16 / w`` cells per frame, where ``w`` is 64 cells at 0 degrees and 32 cells at 90 degrees. Only a window closer to the span of the line itself, at most 23.5 cells at pitch 1.5, would raise the limit, and the window size is fixed by the bank address.

Encoder jitter
--------------

Every sample of a frame is placed with the encoder word in use at that frame (interface document, section Encoder and geometry), so vibration of the stage and noise in the encoder reading move all sixteen spots together. A spot near a cell edge then falls on one side in one frame and on the other side in the next. Each change of cell sends the pending operation, so such a lane sends one operation a frame, and because all spots move together, many lanes do so in the same frames. The run without combining does not cover this, because its operations always go to each spot's own cell and jitter sends them to the neighbouring cells as well, which can share a bank.

The jitter run gives the head a displacement common to all spots that is drawn afresh in every frame, uniform in ``[-A, +A]`` cells on each axis. The lanes combine as in section Model. The draws come from a hash of the seed, the scan angle, the pitch, the motion, the frame and the axis, so a case sees the same jitter with every map and in any batch, and a run repeats exactly for the same seeds. Windows are placed from the nominal track with a margin of ``ceil(A)`` cells (one cell here) on each side, so that jitter alone never takes a spot out of the window or closes one.

The encoder gives the head radius with 8 fraction bits, 1/256 of a cell, so quantisation alone moves a spot by far less than these amplitudes. We sweep 0.25, 0.35 and 0.5 cell to stand for stage vibration and encoder noise of a quarter to a half cell. At 0.25 cell only the spots within a quarter cell of an edge change cell. At 0.5 cell the jitter spans a whole cell, so any spot can change cell in any frame, while it still moves at most one cell on each axis. The motions are 0 (head at rest), 0.05 and 0.1 cell per frame, the range in which every buffer empties within the window period without jitter (section Window period and sweep rate), and 0.25 cell per frame, where closes are held anyway. Every row below is the whole turn in 0.1 degree steps at the seven pitches and five seeds (126,000 cases), from ``python3 model/queue_model.py --jitter-only --spots 16 --maps M234 M274 --jitter 0.25 0.35 0.5 --seeds 1 2 3 4 5 --motions 0 0.05 0.1 0.25 --processes 6``, which took 592 seconds and wrote ``model/results/jitter.csv``. The occupancy is the largest over all cases, and a full case is one that reaches all 16 entries.

.. list-table::
   :header-rows: 1

   * - Amplitude (cells)
     - Motion (cells per frame)
     - ``M234`` occupancy
     - ``M234`` drops (cases)
     - ``M234`` full cases
     - ``M274`` occupancy
     - ``M274`` drops
   * - 0.25
     - 0
     - 14
     - 0
     - 0
     - 11
     - 0
   * - 0.25
     - 0.05
     - 16
     - 0
     - 1
     - 10
     - 0
   * - 0.25
     - 0.1
     - 12
     - 0
     - 0
     - 11
     - 0
   * - 0.25
     - 0.25
     - 9
     - 0
     - 0
     - 8
     - 0
   * - 0.35
     - 0
     - 16
     - 7 (3)
     - 4
     - 13
     - 0
   * - 0.35
     - 0.05
     - 16
     - 4 (1)
     - 4
     - 12
     - 0
   * - 0.35
     - 0.1
     - 16
     - 0
     - 1
     - 10
     - 0
   * - 0.35
     - 0.25
     - 10
     - 0
     - 0
     - 9
     - 0
   * - 0.5
     - 0
     - 16
     - 16 (4)
     - 11
     - 14
     - 0
   * - 0.5
     - 0.05
     - 16
     - 7 (2)
     - 11
     - 15
     - 0
   * - 0.5
     - 0.1
     - 16
     - 2 (1)
     - 2
     - 12
     - 0
   * - 0.5
     - 0.25
     - 12
     - 0
     - 0
     - 11
     - 0

Jitter raises the traffic a great deal. At 0.05 cell per frame the lanes send 5.0, 6.7 and 8.9 operations a frame on average at 0.25, 0.35 and 0.5 cell. ``M234`` fills a queue from 0.25 cell and drops from 0.35 cell. ``M274`` drops in no case. It reaches 15 entries at 0.5 cell and 0.05 cell per frame, and at most 14 elsewhere. The file gives the largest occupancy of each seed (``peak_by_seed``). At 0.5 cell every seed fills a queue of ``M234`` at rest and at 0.05 cell per frame, and two of the five do at 0.1 cell per frame, while ``M274`` reaches 13 to 15 entries by seed at 0.05 cell per frame. Over the 1,512,000 cases of the run, ``M234`` drops 36 operations in 11 cases and fills a queue in 34. All of them are at pitch 1.4 or 1.414 and within about a degree of a diagonal (44 to 46, 135, 224 to 226 and 314 to 316 degrees).

The case of ``M234`` with the most drops is at 225.3 degrees, pitch 1.414, the head at rest at (0.31, 0.62), amplitude 0.5 cell and seed 4 (8 drops in 1,024 frames). At that angle and pitch neighbouring spots lie one cell apart on the diagonal, and the line sits near a cell corner, so a jitter step across the corner moves every spot by one diagonal cell and all sixteen lanes send. ``M234`` puts the sixteen diagonal cells of the line into banks 0 and 5 six times each, and a bank serves four operations a frame, so each of the two queues grows by two entries in every such frame. From frame 943 to 953 the line changes cell in every frame, and in ten of these frames the operations sent are for diagonal cells. The queues of banks 0 and 5 hold 15 entries at the start of frame 952. The first drop is in core cycle 3,808, when spots 0 and 3 write to bank 0 in the same cycle, for cells (7, 7) and (4, 4) of the map. In frame 952 bank 0 takes the operations of spots 0, 3, 5, 8, 11 and 13, for cells (7, 7), (4, 4), (2, 2), (-1, -1), (-4, -4) and (-6, -6), and each of banks 0 and 5 drops two operations in frame 952 and two in frame 953. The jitter run prints this case, and writes its jitter and the cells of every spot in every frame to ``jitter_trace_M234.csv`` and the queue levels of every cycle to ``jitter_cycles_M234.csv`` in the scratch folder.

With the head moving, the cases of ``M234`` with the most drops are at 315.5 degrees, pitch 1.414, 0.05 cell per frame, 0.35 cell and seed 3 (4 drops), and at 44.3 degrees, pitch 1.4, 0.05 cell per frame, 0.5 cell and seed 2 (4 drops), again with the spots on a diagonal. The quick run repeats both, with the case at rest.

At 0.5 cell and 0.1 cell per frame some closes are held (313 with ``M234`` and 93 with ``M274`` over the 126,000 cases), and 179 and 10 samples fall outside the window. Without jitter no close is held at 0.1 cell per frame. Under jitter the banks are busy for more cycles, so a readout takes longer, and the margin of the window shortens the travel per window.

The other ten maps of the shortlist were swept at the same amplitudes with three seeds and 0.05 and 0.1 cell per frame with ``python3 model/queue_model.py --jitter-only --spots 16 --maps M256 M127 M523 M143 M152 M614 M125 M325 M714 M164 --output jitter_shortlist --processes 6`` (1,414 seconds, ``model/results/jitter_shortlist.csv``). Every row covers 151,200 cases, and the table gives the largest occupancy and the drops at each amplitude over both motions.

.. list-table::
   :header-rows: 1

   * - Map
     - Occupancy at 0.25 cell
     - Drops (cases) at 0.25 cell
     - Occupancy at 0.35 cell
     - Drops (cases) at 0.35 cell
     - Occupancy at 0.5 cell
     - Drops (cases) at 0.5 cell
   * - ``M274``, release 2.1
     - 11
     - 0
     - 12
     - 0
     - 15
     - 0
   * - ``M234``, release 2.0
     - 16
     - 0
     - 16
     - 4 (1)
     - 16
     - 9 (3)
   * - ``M256``
     - 12
     - 0
     - 12
     - 0
     - 14
     - 0
   * - ``M127``
     - 10
     - 0
     - 10
     - 0
     - 14
     - 0
   * - ``M523``
     - 7
     - 0
     - 8
     - 0
     - 11
     - 0
   * - ``M143``
     - 16
     - 10 (3)
     - 16
     - 8 (4)
     - 16
     - 6 (4)
   * - ``M152``
     - 16
     - 3 (1)
     - 16
     - 15 (4)
     - 16
     - 28 (11)
   * - ``M614``
     - 16
     - 3 (1)
     - 16
     - 12 (4)
     - 16
     - 28 (10)
   * - ``M125``
     - 11
     - 0
     - 11
     - 0
     - 14
     - 0
   * - ``M325``
     - 10
     - 0
     - 10
     - 0
     - 13
     - 0
   * - ``M714``
     - 16
     - 1 (1)
     - 16
     - 7 (4)
     - 16
     - 22 (11)
   * - ``M164``
     - 14
     - 0
     - 16
     - 3 (1)
     - 16
     - 11 (3)

The rows of ``M274`` and ``M234`` are seeds 1 to 3 at 0.05 and 0.1 cell per frame of the run above, from the sweep array that it writes to its scratch folder (``jitter.npz``). Besides ``M234``, five maps of the shortlist drop under jitter: ``M143``, ``M152``, ``M614``, ``M714`` and ``M164``. Every map that drops nothing stays below 16 entries, and ``M274`` is the one of them that comes closest, with 15. ``M523`` keeps the largest margin, with at most 11 entries, and ``M125`` is the only map with four XOR terms that drops nothing. These runs are not part of the ranking of section Bank map.

Runs that must fail
-------------------

Both full and quick runs repeat the two known failures, so that the model is seen to fail on a bad map. The first matrix is the singular ``{x2^y0, x1, x0^y0^y1}``. The linear map is ``(x + 3y) mod 8``. The figures below are from the quick run ``python3 model/queue_model.py --quick --spots 16``, which checks ``M274``. The full run, ``python3 model/queue_model.py --spots 16 --processes 4``, writes the same rows to ``model/results/failures.csv``.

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
   * - ``M274``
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
   * - ``M274``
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
   * - ``M274``
     - 45, 1.414, 0.05
     - no
     - 28,357
     - 0
     - 2
     - 1
     - 2,921
     - 5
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

``M274`` drops nothing in these runs, but without combining its readouts take longer than the unloaded 512 core cycles: 896 at 90 degrees and 0.25 cell per frame, and at 45 degrees and 0.05 cell per frame 2,921 core cycles with the readout still running at the end, two closes held and 2,355 samples outside the window. ``M234`` takes 1,119 core cycles there, in the ``failures.csv`` of the earlier full run with ``--map M234`` (``python3 model/queue_model.py --spots 16 --map M234 --processes 4``). With the head at rest a readout takes longer than the 1,024 core cycles between the model's closes, so two closes are held and a readout is still running at the end of the case.

The quick run and the jitter run also run the linear map ``(x + 7y) mod 8`` (``linear7``) under jitter, which must drop. That map puts every cell of a 45 degree diagonal into one bank. At 45 degrees, pitch 1.414, 0.05 cell per frame, amplitude 0.5 cell and seed 1, with combining, it drops 6,290 of 32,061 operations and fills a queue. At ten spots (``python3 model/queue_model.py --quick --spots 10``) it drops 523 operations. The jitter part of the quick run is seen to fail on a map that drops under jitter as well. ``python3 model/queue_model.py --quick --spots 16 --map M234`` exits with 1 after 16 seconds. Its 5 degree sweeps with and without combining find no drop, but under jitter ``M234`` drops 2 operations in the 5 degree sweep (225 degrees, pitch 1.4, 0.1 cell per frame, seed 1) and 8, 4 and 4 in the three cases of section Encoder jitter.

Running the model
-----------------

.. code-block:: sh

   python3 model/queue_model.py --quick --spots 16
   python3 model/queue_model.py --spots 16 --processes 4
   python3 model/queue_model.py --jitter-only --spots 16 --maps M234 M274 --jitter 0.25 0.35 0.5 \
       --seeds 1 2 3 4 5 --motions 0 0.05 0.1 0.25 --processes 6

The quick run took 14 to 17 seconds and exits with 0. It repeats the runs that must fail and sweeps the block's map, ``M274``, in 5 degree steps over all pitches and motions, with combining and, from 0.25 cell per frame up, without it. It finds no drop, with a largest occupancy of 8 entries with combining and 12 without. Its jitter part sweeps the same map in 5 degree steps at 0.05 and 0.1 cell per frame with jitter of 0.5 cell and seeds 1 to 3, where ``M274`` reaches 13 entries, and repeats the three cases of section Encoder jitter in which ``M234`` drops (``JITTER_CASES`` in the script). ``--quick`` without ``--spots`` is the same run.

The full run took 1,092 seconds on four processes, on a machine that was running other jobs, and exits with 0. An earlier run of the same command took 1,452 seconds. It sweeps all 168 matrices, the shortlist and the extra head starts, and writes the CSV files below, each headed by the command that made it with the options that change its results. Without ``--map`` it checks the map that ranks first, ``M274``. ``--map M234`` makes ``M234`` the checked map instead. The sweep of every matrix and the ranking are the same with it, since the shortlist always takes ``M274``, ``M234`` and ``M143``, but ``python3 model/queue_model.py --spots 16 --map M234 --processes 4`` exits with 1 (1,456 seconds on four processes), because ``M234`` drops 14 operations without combining. That exit status is the expected result for release 2.0's map. The full run has no jitter part.

The jitter run (``--jitter-only``) sweeps only the maps given by ``--maps``, or those of ``shortlist.csv`` without it, with combining over the whole turn in steps of ``--angle-step`` degrees (0.1 by default) at the seven pitches. ``--jitter`` gives the amplitudes in cells (0.25, 0.35 and 0.5 by default, at most 1), ``--seeds`` the seeds (1, 2 and 3 by default) and ``--motions`` the motions (0.05 and 0.1 by default). It writes ``jitter.csv``, or the name given by ``--output``, headed by its command and time, and traces the case with the most drops of every map that drops. It exits with 1 when the checked map (``--map``, ``M274`` by default) drops or ``linear7`` does not drop under jitter. The run of section Encoder jitter took 592 seconds on six processes and exits with 0, because the checked map, ``M274``, drops nothing. A second run of it gave the same file. With ``--map M234`` the jitter run checks ``M234`` instead, and ``python3 model/queue_model.py --jitter-only --spots 16 --maps M234 --map M234 --jitter 0.5 --seeds 4 --motions 0 --processes 6``, run with ``--results`` and ``--scratch`` in a scratch folder so that it does not replace ``jitter.csv``, exits with 1 after 10 seconds, with 9 drops in 2 cases. The shortlist run took 1,414 seconds on six processes and exits with 0, and an earlier run that gave the same file took 1,250 seconds. These times are from a machine that was running other jobs, and a jitter run takes about 15 seconds on six processes for each map, amplitude and seed at 0.05 and 0.1 cell per frame.

``--spots`` sets the spot count, 16 by default and at most 16. ``--map`` checks another map (a label such as ``M421``, or ``linear3`` or ``linear7``), and ``--processes`` sets the process count, the calling process included, 4 by default and at most 6. The exit status is 1 when the checked map drops in any swept case or when a run that must fail does not. For example ``python3 model/queue_model.py --quick --spots 16 --map M421`` (bank equal to ``x XOR y``) exits with 1, because it drops 121,559 operations: 129 with combining, 40,029 without it and 81,401 under jitter.

.. list-table::
   :header-rows: 1

   * - File in ``model/results``
     - Contents
   * - ``coarse.csv``
     - every invertible matrix from the 1 degree sweep, in rank order
   * - ``shortlist.csv``
     - the shortlist from the 0.1 degree sweep, in rank order
   * - ``chosen.csv``
     - the checked map (``M274`` in the full run) by pitch and motion
   * - ``sweep_limit.csv``
     - travel per window and the fastest motion, by angle and pitch
   * - ``failures.csv``
     - the runs that must fail
   * - ``jitter.csv``
     - ``M234`` and ``M274`` under encoder jitter, by amplitude and motion
   * - ``jitter_shortlist.csv``
     - the other maps of the shortlist under encoder jitter

The per-case figures of the checked map (``chosen_cases.csv``), the raw sweep arrays with and without combining and with jitter, and the jitter traces go to ``build/queue_model``, or to the folder given by ``--scratch``.

Limits of the model
-------------------

The scan angle is fixed within a case and the head moves in a straight line, so the curvature of the track near the wafer centre is not modelled. The spots form an evenly spaced line centred on the head. Apart from the jitter run their positions are exact, and there the jitter is common to all spots, independent from frame to frame and uniform. Noise of single spots and jitter that is correlated between frames are not modelled. The runs without combining bound the traffic with combining switched off and are not a model of noise. In the jitter run the host places windows from the nominal track with a margin of one cell, which shortens the travel per window by about two cells. The model keeps ``swath_ready`` high and uses its own window placement for the host. The results here are for sixteen spots only. The lane pipeline and the merge stages are left out. The drain wait stands in for the former, and the merge stages add at most three cycles before readout can start. A held close takes effect at the first frame after the readout ends, where the interface asks for at least three core edges. The clear after a core reset is not modelled.
