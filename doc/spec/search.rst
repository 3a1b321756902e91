Search
======

The search path turns four antenna streams into a short list of candidate cells. ``cs_sample_stage`` takes the four sample ports and hands one common sample to the four partitions, so their sample counts stay equal. The partitions return their metric streams in lockstep, ``cs_combine`` adds them, and ``cs_peak`` keeps the strongest local maxima of each search window in a sorted list of eight. At the end of a window the list becomes the working copy, ``cs_fine_timing`` interpolates each entry to 1/16 sample, and the secondary step takes the entries one by one through the candidate interface. ``model/search.py`` follows this section bit for bit.

Cycle numbers below count core clock edges. A signal "in cycle n" is the value that the rising edge n samples.

Sample stage
------------

Each antenna's ``sampleA_iq`` and ``sampleA_valid`` go into a port register. The stage groups the valids into slots, one slot per sample period:

* A slot opens at the first valid of any antenna while no slot is open. Call that cycle ``t0``.
* Valids in cycles ``t0`` to ``t0 + 17`` join the slot.
* The slot closes in the cycle in which the last of the four antennas delivers, or in cycle ``t0 + 17`` if one is still missing.
* The four samples leave on ``part_iq`` with ``part_strobe`` in cycle ``tc + 3``, where ``tc`` is the closing cycle. One cycle goes to the port register, one to the registered close decision and one to the strobe register.

An antenna that has not delivered when the slot closes gives a zero sample for that slot. Its 16-bit miss counter increments (saturating at 65,535) and the sticky miss flag sets. A second valid of an antenna that already delivered into the open slot is discarded and also counted as a miss of that antenna. Its sample is lost, while the slot keeps the first one.

A new slot can open in the cycle after a slot closes. The sample count ``sample_count`` is valid with the strobe. It is 0 for the first strobe after a core reset and increments by one per strobe, wrapping at 2^24. The partitions keep the same count from the same strobe.

Input timing rule
~~~~~~~~~~~~~~~~~

The four valids of one sample period must lie within 17 cycles of the first of them, and each antenna drives one valid per sample period (every 36 cycles on average). A valid that comes later than 17 cycles after the first of its period opens a slot of its own. The late antenna then counts a miss in the first slot, and the three others count one each in the second.

Example
~~~~~~~

Antenna 0 drives its valid in cycles 0, 36 and 72, and antennas 1 to 3 drive theirs in cycles 10, 46 and 82. The core reset ends at cycle 5, so the stage's first active edge is 5 and the valid in cycle 0 is lost.

.. list-table::
   :header-rows: 1

   * - Slot
     - Opens
     - Joined
     - Closes
     - Strobe
     - Count
     - Antenna 0 sample
     - Misses
   * - 1
     - 10
     - 1, 2, 3 in 10
     - 27 (time-out)
     - 30
     - 0
     - zero
     - antenna 0
   * - 2
     - 36
     - 0 in 36, 1 to 3 in 46
     - 46
     - 49
     - 1
     - its second sample
     - none
   * - 3
     - 72
     - 0 in 72, 1 to 3 in 82
     - 82
     - 85
     - 2
     - its third sample
     - none

Antenna 0 has lost one sample in reset, so its second sample belongs with the others' second samples. MISS_COUNT0 reads 1 and the sticky flag is set. With a skew of 18 cycles instead of 10, every sample period would give two slots, each missing one side.

.. list-table:: cs_sample_stage ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``port_iq``
     - in
     - 4 x 28
     - sample ports, antenna ``a`` in bits ``[28a+27:28a]``
   * - ``port_valid``
     - in
     - 4
     - sample valids, straight from the pins
   * - ``count_clear``
     - in
     - 1
     - pulse, clears the miss counters and the sticky flag
   * - ``part_iq``
     - out
     - 4 x 28
     - samples to the partitions, zero for a missed antenna
   * - ``part_strobe``
     - out
     - 4
     - common strobe, one equal flop per partition
   * - ``sample_count``
     - out
     - 24
     - count of the sample strobed in this cycle
   * - ``miss_count``
     - out
     - 4 x 16
     - miss counters, antenna ``a`` in bits ``[16a+15:16a]``
   * - ``miss_sticky``
     - out
     - 1
     - set by any miss

A miss in the same cycle as ``count_clear`` counts as the first event after the clear.

Combining
---------

``cs_combine`` holds the spine registers of the four metric buses. The combined metric of hypothesis ``h`` is the plain 18-bit sum of the four partitions' 16-bit metrics, which cannot overflow. Position and sequence come from antenna 0. The partitions run from one strobe, so the four records of a position arrive in the same cycle. ``comb_valid`` follows ``metric_valid`` by two cycles.

.. list-table:: cs_combine ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``metric_valid``, ``metric_pos``, ``metric_seq``
     - in
     - 1, 24, 2
     - record tag of antenna 0
   * - ``metric_value``
     - in
     - 4 x 80
     - antenna ``a`` in bits ``[80a+79:80a]``, hypothesis ``h`` at ``[16h+15:16h]`` within it
   * - ``comb_valid``, ``comb_pos``, ``comb_seq``
     - out
     - 1, 24, 2
     - combined record tag
   * - ``comb_value``
     - out
     - 90
     - hypothesis ``h`` in bits ``[18h+17:18h]``

Peak search
-----------

Best hypothesis
~~~~~~~~~~~~~~~

For every combined record we take the largest of the five metrics as ``Mbest(p)`` of that position and sequence, and keep its hypothesis. On equal metrics the lower hypothesis wins.

Local maximum
~~~~~~~~~~~~~

Position ``p`` of sequence ``q`` is listed when all of the following hold, with every neighbour taken from the same sequence:

* ``Mbest(p) >= threshold`` (THRESHOLD register)
* ``Mbest(p) > Mbest(p-1)`` and ``Mbest(p) > Mbest(p-2)``
* ``Mbest(p) >= Mbest(p+1)`` and ``Mbest(p) >= Mbest(p+2)``

A plateau of equal values is therefore listed once, at its earliest position. We judge ``p`` when the record of ``p+2`` of the same sequence arrives. A neighbour that was never received counts as 0. Records of one sequence are expected at consecutive positions, and when a record is not the successor of the previous one of its sequence (an overrun dropped a batch, or the search restarted), the neighbour history of that sequence is forgotten. The last two positions before such a gap, and the last two before the search stops, are never judged.

For example, with a threshold of 40 and these ``Mbest`` values of one sequence:

.. list-table::
   :header-rows: 1

   * - Position
     - 99
     - 100
     - 101
     - 102
     - 103
     - 104
     - 105
     - 106
     - 107
   * - ``Mbest``
     - 20
     - 50
     - 80
     - 80
     - 60
     - 20
     - 90
     - 90
     - 40

Positions 101 and 105 are listed. Position 102 is not, because it does not exceed 101, and 106 is not, because it does not exceed 105. If hypotheses 1 and 3 both give 90 at position 105, the entry carries hypothesis 1.

Sorted list
~~~~~~~~~~~

The live list holds eight entries sorted by falling metric. A listed position is inserted after every entry with an equal or larger metric, so among equal metrics the earlier entry stays first. When the list is full, the last entry falls out, and a new entry that does not exceed the last one is not inserted.

.. list-table:: List entry
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``metric``
     - 18
     - ``Mbest(p)``
   * - ``pos``
     - 24
     - position ``p``
   * - ``seq``
     - 2
     - N_ID2
   * - ``hyp``
     - 3
     - hypothesis of ``Mbest(p)``
   * - ``m_minus``
     - 18
     - ``Mbest(p-1)``, 0 if not received
   * - ``m_plus``
     - 18
     - ``Mbest(p+1)``

Search window
~~~~~~~~~~~~~

The window is counted in records of sequence 0 and always ends at the start of a batch. A batch starts with the first sequence-0 record after a sequence-2 record. If WINDOW positions or more have been counted when a batch starts, the window ends there, so a window lasts ``ceil(WINDOW / LANES)`` batches (one batch for WINDOW 0). The positions judged during a batch are ``P0 - 2`` to ``P0 + LANES - 3``, so every position of a sequence falls into exactly one window and the neighbours of a position near the edge are still seen. With LANES 16 and WINDOW 100, the first window after the search starts at ``S`` judges positions ``S`` to ``S + 109`` and ends with the first record of the batch at ``S + 112``, which starts once sample ``S + 254`` has arrived.

Copy rule
~~~~~~~~~

At the end of a window the live list is handled as follows:

* If the previous copy has been processed (``cand_done`` was received, or there was none), the live list becomes the working copy and ``cand_ready`` rises once fine timing has run over it.
* If a copy is still waiting or in process, the live list is dropped and LIST_DROP_COUNT increments (16 bits, saturating).
* An empty live list is neither copied nor counted.

Then the live list clears and the next window starts with the record that ended the window. When the record that ends the window is in cycle ``n`` at the ``cs_combine`` inputs, the window ends in cycle ``n + 7`` and the working copy holds the list from cycle ``n + 8`` on. A ``cand_done`` in cycle ``n + 7`` or later is taken after the window's end, so that window's list is dropped. ``cand_done`` comes in the cycle after the result of the copy's last entry.

Fine timing
-----------

For each entry of a new copy, ``cs_fine_timing`` computes the offset of the true peak from ``pos`` in 1/16 sample from the entry's metric and the difference of its two neighbours:

.. code-block:: text

   diff   = |m_plus - m_minus|
   |frac| = largest q in 1..8 with 1024 diff >= C_q metric, else 0
   C_q    = 8, 24, 48, 80, 136, 256, 384, 640                      (q = 1..8)
   frac   = +|frac| when m_plus > m_minus, -|frac| when m_minus > m_plus, 0 when they are equal

The metric is a squared correlation, and for a PSS that fills the band its main lobe is close to ``sinc^2(d)``, about one sample wide, with ``d`` the offset of the true peak. The neighbours are then ``(d / (1 - d))^2`` and ``(d / (1 + d))^2`` of the peak, so ``diff / metric = 4 d^3 / (1 - d^2)^2``. The other cells of a site, whose PSS lie on the same samples, put a floor of a few percent of the peak under both neighbours. That floor cancels in the difference, and only the part in which the two floors differ remains. Near ``d = 0`` the difference grows with ``d^3``, so a small difference between the floors reads as a sizeable offset unless the first steps are set high. Each ``C_q`` therefore lies inside two bounds on the ``sinc^2`` lobe: a cell alone reads within 2/16 of its offset, and floors that differ by up to 1.5% of the peak move the reading by no more than 2/16. Every ``C_q`` is a sum of at most two powers of two. Offsets below 0.124 of a sample read 0, and 0.25 of a sample reads 3/16. Between samples, with other cells of a site present, the reading has no such bound, since the other cells can raise the far neighbour more than the near one.

``frac`` is a signed 5-bit number. A positive value means the peak lies after ``pos``. For example, metric 1000 with ``m_minus`` 30 and ``m_plus`` 160 gives 133,120 against 80,000 for q = 4 and 136,000 for q = 5, so ``frac`` = +4. Metric 1000 with ``m_minus`` 60 and ``m_plus`` 65, a floor from other cells, gives 5,120 against 8,000 for q = 1, so ``frac`` = 0. Metric 100 with ``m_minus`` 0 and ``m_plus`` 100 gives +8, the clamp.

The metric of a listed entry comes from the partitions' quantized correlation against each frequency hypothesis, which is coarser than pass 1's. With other cells of a site present the floors under its neighbours differ by several percent, so the entry's fraction is coarser than the report's from pass 1, and between samples neither has a bound (see the interface specification, Reports). The secondary step searches four samples each side of the entry's position, so the entry's fraction does not steer it.

The unit makes the tests serially, one a cycle: q = 8 first, which ends the search when it passes, and then the bits 2, 1 and 0 of ``|frac|``, each by the test of the bits found so far with that bit set. It needs at most seven cycles per entry from its start to its result. The entries run in list order, so ``cand_ready`` rises at most 70 cycles after the copy.

Candidate interface
-------------------

The candidate interface reads the working copy. Its outputs are combinational from the copy and stay stable while ``cand_ready`` is high. A second read port with the same fields serves the register block (CAND_i words).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cand_ready``
     - out
     - 1
     - a copy waits, with its fine timing done
   * - ``cand_count``
     - out
     - 4
     - entries in the copy, 1 to 8
   * - ``cand_index``
     - in
     - 3
     - entry to read
   * - ``cand_metric``, ``cand_pos``, ``cand_seq``, ``cand_hyp``, ``cand_frac``
     - out
     - 18, 24, 2, 3, 5
     - fields of entry ``cand_index``
   * - ``cand_done``
     - in
     - 1
     - pulse, every entry of the copy has been processed, ignored while ``cand_ready`` is low
   * - ``reg_index``
     - in
     - 3
     - entry for the register block
   * - ``reg_metric``, ``reg_pos``, ``reg_seq``, ``reg_hyp``, ``reg_frac``
     - out
     - 18, 24, 2, 3, 5
     - fields of copy entry ``reg_index``
   * - ``reg_valid``
     - out
     - 1
     - ``reg_index`` is below the copy's entry count
   * - ``reg_live_metric``
     - out
     - 18
     - metric of live-list entry ``reg_index``, 0 when empty
   * - ``drop_count``
     - out
     - 16
     - LIST_DROP_COUNT

``cs_peak`` also takes ``search_en``, ``count_clear``, ``cfg_threshold`` (18 bits) and ``cfg_window`` (24 bits). ``cs_combine`` and ``cs_peak`` take ``scan_en`` for their clock gates, which hold the wide register groups (metric buses, list entries, working copy) while they have nothing to load. After ``cand_done`` the copy stays readable through the register port until the next copy replaces it.

Resets and search enable
------------------------

A core reset clears every unit of the search path. No slot is open, the next strobe carries count 0, the miss counters, the sticky flag and LIST_DROP_COUNT read 0, the live list and the working copy are empty, and ``cand_ready`` is low. Valids during the reset are ignored. A valid at the first rising edge after the reset is released is taken, as in the example above. The partitions restart their counts from the same strobe, so no realignment is needed.

While ``search_en`` is low, ``cs_peak`` takes no records, and it clears the live list, the neighbour history and the window count. A working copy in process is kept until ``cand_done``. The next search starts a new first window.

Records of a batch that began before the search was enabled are discarded. The top holds ``comb_valid`` off
``cs_peak`` from a cycle with ``cfg_search_en`` low and ``metric_busy`` of partition 0 high (as registered on the
spine) until that ``metric_busy`` falls. This works because the last record of a batch reaches ``comb_valid`` in
exactly the cycle that the registered ``metric_busy`` falls, which an assertion checks in every simulation of the
RTL. A search turned off and on again within one batch therefore starts its first window with the first batch of
the new grid, whose first sample is the first one strobed after the restart. The same holds for a restart that
brings a new QSHIFT or THRESHOLD, since every record quantized with the old QSHIFT is discarded. ``count_clear`` clears the miss counters, the sticky flag and LIST_DROP_COUNT, and the register block sends it when the search is enabled.
