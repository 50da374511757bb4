.. _defaults:

Default settings
----------------

The reset values below lock a nominal wedge (0.2% offset, PR4 level of 18 ADC
steps, 1 step rms noise) in the lane model. The register file must reset to them.

=============== =========== ==================================================
Register        Default     Fields
=============== =========== ==================================================
``GAIN``        0x00000750  gain 1872, shift 0
``LOOP_GAIN``   0x0000E0A0  kp -96, ki -32
``FREQ_INIT``   0x00010625  67109, that is 0.004 sample per cycle
``EQ_CONFIG``   0x00000000  lms_shift 0, np_coef 0
``SYNC_CONFIG`` 0x00024D3A  pattern 0x4D3A, tolerance 2
=============== =========== ==================================================

``GAIN`` was set so that the mean magnitude of the equalized symbols with a
nonzero decision is 64 over the sync mark, track ID and pad. The interpolator has
a DC gain of 64, so 32768 / 18 = 1820 would do at DC, and the larger value makes
up for the interpolator's loss at the higher frequencies of those fields.

``LOOP_GAIN`` is negative because the Mueller-Muller error of the timing loop is
positive when the phase is too large. The detector gives about 400 per sample of
error in a cycle on the preamble, so kp at -96 closes about 0.037 sample per cycle
for each sample of error, and the 12-cycle delay costs about 25 degrees at that
crossover. The integral gain of -32 pulls a residual 0.2% frequency error in
within the preamble. The pair was the best of a sweep of kp from -32 to -127 and
ki from -8 to -96 on the loop front end over 24 wedges at 1.000, 1.002 and 1.004
samples per symbol. On the lane model at ``EQ_TAPS`` = 12, every one of the 64
wedges of the starting phase sweep finds its sync mark and track ID, both with
the LMS allowed and with it off, so the pair needs no new tuning for the LMS rule
of the equalizer and the sign decisions of the Mueller-Muller detector.

``FREQ_INIT`` is the nominal offset. At 1.002 samples per symbol the symbols slip
by 0.004 sample in every cycle of two samples, which is 0.004 x 2^24 in the
integrator's units.

``EQ_CONFIG`` keeps the smallest LMS step, because the 2T preamble excites the
taps at one frequency only. The noise predictor is off because the model's noise
is white after a near-unity equalizer.

The sync pattern ``0x4D3A`` is sent bit 15 first. It differs in at least 7 of 16
bits from every window of the 2T preamble and from every window that straddles
the end of the preamble and the start of the mark. A tolerance of 2 then leaves a
margin of 5 bit errors against a false match in the preamble. The pattern has 8
ones, and its longest run is 3 symbols.

The tap word that the test cases load has unity (128) at tap 2 and zero
elsewhere, so the LMS has two taps ahead of the main one.

Known limits
~~~~~~~~~~~~

In release 1.0 the taps are not held to any target between wedges. With
``CONTROL.tap_store_enable`` set, each wedge starts from the taps that the last
good wedge stored, and the sign-sign updates add up. The six wedges in a row of
the ``rro_errors`` case all keep their track ID with the LMS allowed. Longer runs
on one head and zone drift further. In the lane model at 12 taps, 24 stored
wedges in a row keep their track ID in 24, 20 and 24 cases at 1.000, 1.002 and
1.004 samples per symbol, and the main tap ends at 154, 146 and 145. The first
loss is the eighteenth wedge at 1.002, and with the LMS off all 72 wedges keep
their ID. With release 1.0, reload a known tap word at least every 16 wedges or
clear ``tap_store_enable`` when you run many wedges on one head and zone with the
LMS allowed.

Release 1.4 holds the stored taps over a whole revolution at ``lms_shift`` 0
(:doc:`front_end`, section "Tap update of releases 1.1 and 1.4"), so that rule
falls away there. Other step sizes were not run with the 1.4 load, so at
``lms_shift`` 1 and above it still applies.

A wedge without a sync mark never reaches the end of its track ID, so its LMS runs
into the bursts and its taps wander far. They are not stored, because the tap
store needs a valid ID.
