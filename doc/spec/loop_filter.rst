Loop filter
===========

The loop filter closes the carrier loop of every channel. It is a third-order filter with two integrators per
channel and three programmable gains, and one pipelined 24 x 24 multiplier serves all channels in turn. An update
starts when a channel's phase error arrives and ends three cycles after its last product, when the new correction
goes back to the channel's correction register. The filter's data registers run on a clock that is gated between
updates.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 14 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``dsp_clk`` and the synchronized DSP reset
   * - ``test_enable``
     - in
     - 1
     - opens the clock gate in scan shift (``scan_en``)
   * - ``cfg``
     - in
     - N x ``chan_cfg_t``
     - gains ``k1`` to ``k3``, scales ``s1`` to ``s3`` and ``loop_closed`` of each channel, read in every cycle
   * - ``err_valid``, ``err``
     - in
     - N x 1, N x 24
     - a channel's phase error, held until its next update
   * - ``stopped``
     - in
     - N x 1
     - the channel is not running
   * - ``corr_valid``, ``corr``
     - out
     - N x 1, N x 72
     - the new correction, in the cycle before the channel's correction register takes it. ``corr`` is the same word
       for every channel, and only the channel whose ``corr_valid`` is high takes it

Arithmetic
----------

Gains are 24-bit two's complement and scales are unsigned, 0 to 48. Terms, integrators and the correction are 72-bit
two's complement in units of 2^-72 cycle per sample, 24 fraction bits below the frequency register's LSB. Each
update of channel c with error e computes, in this order,

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - New value
   * - T3, T2, T1
     - Tn = sat(Kn e 2^Sn), the exact product shifted left, then saturated
   * - I3
     - sat(I3 + T3)
   * - I2
     - sat(I2 + T2 + I3), with the new I3 and the exact sum of the three
   * - correction
     - sat(T1 + I2), with the new I2

Here sat() saturates to 72 bits, from -2^71 to 2^71 - 1. The formulas hold for every value of the 6-bit scale
fields, although the register file allows 0 to 48.

With ``loop_closed`` low, I3 and I2 are written with zero and the correction is zero, but the update runs and is
reported as usual. Closing the loop therefore starts from zero integrators. While a channel is stopped the filter
marks it fresh, drops any of its work in progress, and its next update adds to zero in place of the old I3 and I2.
That is how the integrators begin at zero at a start.

Gains
-----

A gain of k radians per update for each radian of phase error becomes

  Kn 2^Sn = k 2^72 / (2 pi R M Kd),

where R M is the number of samples in an update and Kd the detector gain in error LSBs per radian, about M times the
baseband amplitude for an interval of M outputs. ``gains_third_order()`` in ``model/channel.py`` applies this to the
usual third-order coefficients (2.4, 1.1 and 1 times powers of the loop's natural frequency) and picks the smallest
scales that keep each gain at most 2^22.

For example, a 10 Hz loop at R = 512 and 256 outputs per update, with a baseband amplitude of 4,096, needs
K1 2^S1 = 159,476,032, K2 = 888,160 and K3 = 9,811. These are 9.5, 0.053 and 0.00058 frequency LSBs per error LSB.
The register values are K1 = 2,491,813 with S1 = 6, and K2 and K3 as they stand with S2 = S3 = 0. With the frequency
LSB as the unit, both K2 and K3 would round to zero.

Pipeline and schedule
---------------------

An error that arrives in a cycle in which the multiplier is free is issued at once. The three gains of one update go
to the multiplier on three consecutive cycles, K3 first, and a channel whose error arrives while another update is
being issued waits in a pending flag and follows it, the lowest channel first.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Stage
     - Clock
     - Registers
   * - issue
     - free
     - pending flags, and the channel and gain of the product entering the multiplier
   * - multiplier
     - free
     - the gain times the low 12 bits (zero-extended) and times the high 12 bits of the error, and the scale
   * - term
     - gated
     - the sum of the two halves, shifted by the scale and saturated
   * - accumulate
     - gated
     - I3 or I2 of the term's channel. For T1 the correction goes to the channel instead

For one update whose error is registered at edge 2, the multiplier stage takes K3 e, K2 e and K1 e at edges 3, 4 and
5, the terms follow at 4, 5 and 6, I3 at 5, I2 at 6, and the channel takes the correction at edge 7. The table of the
whole loop update, with the latency of 11 edges for one channel and 14 for the second of two, is in the channel
section. When the intervals of N channels end together, the last of them takes its correction at edge 3N + 4 and its
latency is 3N + 8. The multiplier takes three products per update, so the update period of each channel, R times its
interval, must be at least 3N cycles.

The multiplier stage is on the free clock because it loads at the edge after the error arrives, before the gate can
open. The gate's enable is a flip-flop set by an issue or by a product in the multiplier stage, so the gate opens for
the edges that load a term or an integrator.

Timing
------

The longest paths are the issue logic selecting a gain and an error into the first multiplier stage, and the
three-term 74-bit sum with its saturation into I2. The correction leaves the filter without a register, as the sum of
the term and I2 with its saturation, and ends in the channel's correction register.

Reference model
---------------

``model/loop_filter.py`` has the class ``LoopFilter(channels)``. ``outputs(cfgs, stopped)`` gives ``corr_valid`` and
``corr`` of the current cycle, and ``clock(cfgs, err_valid, err, stopped)`` passes the edge that ends it.
``ChannelBank`` in ``model/channel.py`` joins it to the channels.
