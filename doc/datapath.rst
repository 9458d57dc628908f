Datapath arithmetic
===================

A channel's forward path, level loop and subband detector, and the top's
adaptation engine, compute with integers only. The reference model in
``model/`` computes the same integers, and the RTL must give identical results. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``>>`` a shift of an unsigned value, and
``div(a, b)`` is integer division rounded toward zero. ``div_n(a, b)`` is integer
division rounded to nearest, with ties rounded away from zero, so div_n(5, 2) = 3
and div_n(-5, 2) = -3. ``sat_n(v)`` limits v to the range of an n-bit two's
complement number.

Forward path
------------

Each channel applies the operations below to the sample x = xi + j xq taken from
``fwd_iq``. In the marker slot x is taken as 0.

Gain
~~~~

The gain table holds, for each step s from 0 to 255,

.. math:: g[s] = \mathrm{round}(32768 \cdot 10^{(s - 224)/200})

as a 16-bit unsigned value (2486 at step 0, 32768 at step 224, 46822 at step
255). Steps are 0.1 dB apart and step 224 is unity. The gain stage output is

.. math:: y = (x \cdot g[s] + 2^{13}) >>> 14

for each component. A 12-bit input gives :math:`|y| \le 5853`, so y fits 14 bits
and needs no saturation. Unity gain maps the input's full scale to half the DAC's
full scale, which leaves 6 dB for the predistortion term.

Reference
~~~~~~~~~

The delay line stores r = y >>> 2 for each component (12 bits) together with
the step s. The marker slot stores r = 0.

Cubic term
~~~~~~~~~~

.. math::

   p &= (y_i^2 + y_q^2) >> 14 \quad \text{(13 bits, at most 4181)}

   t &= (y \cdot p) >>> 12 \quad \text{(each component, 14 bits)}

Canceller
~~~~~~~~~

The coefficient of step s is c = cr + j ci, two 16-bit signed values read from
the coefficient table word ``{cr, ci}``. It is forced to 0 while ``CTRL[3]`` is
low and while the table is being cleared after reset. The canceller holds c in
a register. It reads the entry of s when s changes, in the first cycle after
``CTRL[3]`` is set again or the clear ends, and once after every forward
marker. A write to the entry of s is forwarded into the register, which takes
the written word two cycles after the SRAM write, the same delay as a read
issued with the write. Every sample therefore uses the word that a read of the
table for that sample would return (:doc:`specification`, Delay line and
coefficient table).

.. math::

   d_i &= (c_r t_i - c_i t_q + 2^{14}) >>> 15

   d_q &= (c_r t_q + c_i t_i + 2^{14}) >>> 15

   z &= \mathrm{sat}_{14}(y + d)

``dac_iq`` carries ``{z_i, z_q}``. For example, x = 1000 + j0 at step 224 gives
y = 2000 + j0, p = 244, t = 119 + j0, and with c = -16384 (about -0.5) d = -59,
so z = 1941.

Level loop
----------

The loop runs on the aligned feedback f of its channel, frame by frame. A frame
starts with the aligned feedback marker (slot 0) and is complete when all 256
slots arrived while the lane was live and aligned. Slot 0 is skipped.

.. math::

   A &= \sum_{n=1}^{255} (f_i[n]^2 + f_q[n]^2)

   F &= \min(A >> 15,\ 65535)

F is written to ``FRAME_POWER`` at the end of every complete frame. If the loop
is enabled, not manual, and the frame was not frozen by the detector, then

.. math::

   e &= \mathrm{SETPOINT} - F

   v &= I + e

where I is the 24-bit signed integrator. If v > ``LOOP_THRESH`` the step rises
by one if it is below ``STEP_MAX``, and I becomes 0. If v < -``LOOP_THRESH``
the step falls by one if it is above ``STEP_MIN``, and I becomes 0.
Otherwise I = sat_24(v). A core reset and every write of ``GAIN_STEP`` clear I.
The loop makes at most one step per complete feedback frame. In the frame in
which ``CTRL[2]`` changes the step lands earlier or later than usual, so the
forward path can then take two steps at one marker.

Subband detector
----------------

With N = ``DETECTOR_BINS`` the aligned feedback of a frame is cut into 256/N
blocks of N slots, the first starting at slot 0. Slot 0 enters as zero. Each
block gives N bins

.. math:: X_k = \sum_{n=0}^{N-1} \mathrm{rot}(f[n],\ nk \ \mathrm{mod}\  N)

where rot(f, m) turns f by -2 pi m / N with the twiddles
cw[m] = round(1024 cos(2 pi m / N)) and sw[m] = round(1024 sin(2 pi m / N)):

.. math::

   \mathrm{rot}_i &= (f_i \cdot cw[m] + f_q \cdot sw[m]) >>> 10

   \mathrm{rot}_q &= (f_q \cdot cw[m] - f_i \cdot sw[m]) >>> 10

X is accumulated in 18-bit signed registers, which cannot overflow. The block
power of bin k is (X_ki^2 + X_kq^2) >> 16. The frame power B_k of bin k is the
sum of its block powers over the frame, saturated at 2^24 - 1.
While ``CTRL[2]`` is set, ``DET_BIN[k]`` is set to min(B_k >> 8, 65535) at the
end of each complete frame. While it is clear the detector's clock is stopped,
and ``DET_BIN`` keeps the values of the last frame judged. If ``CTRL[2]`` is set and any ``DET_BIN[k]`` is above ``DET_THRESH``, the frame
is frozen. The level loop makes no update for it, and ``STATUS[2]`` is set until
the end of the next complete frame.

Loop delay
----------

Each channel pairs the feedback of frame slot n with the reference stored at
delay-line address (n - ``LOOP_OFFSET``) mod 256. The delay-line write address
is reset to 0 by each forward marker. At every aligned feedback marker the
channel records D, the write address at that moment, and reports the loop delay
T = (D + ``LOOP_OFFSET``) mod 256 in ``LOOP_DELAY``. T is the number of cycles
between the write of a reference and its read. T must lie in 4 to 250, so that
the two ports of the delay line never meet. Outside that range ``LOOP_DELAY[8]``
and ``STATUS[4]`` are set and no pair is usable. The measurement follows the
feedback marker, so a new acquisition after any reset keeps every pair aligned
sample for sample without a new setting.

A converter that marks the sample which answers the forward marker slot needs
``LOOP_OFFSET`` = 0. One that marks the sample k slots later needs
``LOOP_OFFSET`` = 256 - k.

Adaptation engine
-----------------

The engine captures 256 consecutive pairs of one channel, from a feedback marker
(slot 0) to slot 255, into the idle snapshot bank. A capture starts only at a
usable slot 0 pair. The capture is discarded if
any pair of slots 0 to 255 is not usable, if the step of slots 1 to 255 is not
the same throughout, if the channel's lane stops being live or aligned, or if
``ADAPT_CTRL`` is written. In one pass over slots 1 to 255 it forms, with
y = reference and f = feedback,

.. math::

   p &= y_i^2 + y_q^2, \quad ph = p >> 8

   u &= f \cdot \bar{y} = (f_i y_i + f_q y_q) + j (f_q y_i - f_i y_q)

   S_{yy} &= \sum p, \quad S_{fy} = \sum u, \quad S_{fc} = \sum u \cdot ph

   S_4 &= \sum p \cdot ph, \quad S_6 = \sum ((p \cdot ph) >> 15) \cdot ph

S_fc and S_4 carry the same weight ph, so the truncation of ph cancels in R for a
linear amplifier at every level. If S_yy or S_6 is 0 the capture is counted as
discarded. Otherwise

.. math::

   g &= \mathrm{sat}_{16}(\mathrm{div_n}(S_{fy} \cdot 2^{14},\ S_{yy}))

   R &= S_{fc} - ((g \cdot S_4) >>> 14)

   v_i &= \mathrm{sat}_{48}((g_i R_i + g_q R_q) >>> 14)

   v_q &= \mathrm{sat}_{48}((g_i R_q - g_q R_i) >>> 14)

   e &= \mathrm{sat}_{16}(\mathrm{div}(v \cdot 2^{14},\ S_6))

   \delta &= \mathrm{sat}_{16}(-(e >>> \mu))

g is rounded to nearest because R turns any bias of g into a cubic term in
proportion to S_4 / S_6. Divided toward zero, g would come out low by half a
unit in the last place on average, and with a linear amplifier c would settle
slightly negative, about four times further for each 6 dB of lower level. e is
divided toward zero.

Both quotients come from one restoring divider, which works on magnitudes. For
each part of x (S_fy for g, v for e) it divides :math:`|x| \cdot 2^{14}` by S_yy
or S_6 in 18 steps of two cycles. The first 17 steps give the integer quotient
q, and the 18th gives the half bit h, the first bit after the binary point. The
divider keeps the bits of q below 2^15 and a flag that is set when q reaches
2^15. g takes q + h and e takes q alone, and the sign of x is applied
afterwards, so a tie is rounded away from zero. sat_16 then gives 32767 or
-32768, by the sign of x, when the flag is set, and 32767 for a positive g whose
rounding reaches 2^15. For example, 2^14 S_fy / S_yy = 3.5 gives g = 4 and -3.5
gives g = -4, while v 2^14 / S_6 = -3.5 gives e = -3.

g is the loop gain in Q2.14, R the correlation of the residual f - g y with the
cubic term, and conj(g) R turns the correction back through the loop's phase.
mu is ``ADAPT_CTRL[7:4]``. The engine sends delta down the chain as a
coefficient update of the captured step, and the partition stores
sat_16(c + delta) for each part. The products g S_4 and g R need up to 64 bits
before their shifts, and the engine keeps them exact.

One update moves c by about :math:`\rho |g|^2` of its distance from the cancelling value,
where :math:`\rho = 1 - S_4^2 / (S_{yy} S_6)` in exact arithmetic depends only on how the
amplitude of the traffic varies. Part of the cubic term looks like a change of
the linear gain, and the estimate of g absorbs that part. For noise-like traffic
rho is about 0.3, so the reset value mu = 2 takes about a twelfth of the error
per update. Traffic of constant envelope gives rho = 0 and cannot be adapted,
because its cubic term cannot be told apart from a gain change.
