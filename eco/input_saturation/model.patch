--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -145,12 +145,15 @@
             int(result.saturation),
             result.filter_sat,
             result.fft_sat,
+            result.input_saturation,
         ]
         write_hex(folder / "config.hex", config, 8)
         write_hex(folder / "coef.hex", model.coefficient_words(coefs), 12)
         write_hex(folder / "stim.hex", stim, 17)
         write_hex(folder / "blocks.hex", [block.number << 16 | block.cycle for block in result.blocks], 8)
         write_hex(folder / "expect.hex", [word for block in result.blocks for word in block.words], 16)
+        write_hex(folder / "clamps.hex", [lanes_clamped_everywhere(block) << 4 | block.input_saturation
+                                          for block in result.blocks], 2)
         return result
 
     @staticmethod
@@ -170,6 +173,40 @@
     return model.ADVANCE * count
 
 
+def lanes_clamped_everywhere(block):
+    mask = (1 << model.LANES) - 1
+    for lanes in block.clamps:
+        mask &= lanes
+    return mask
+
+
+def complex_samples(values):
+    return np.stack([np.round(values.real), np.round(values.imag)], axis=-1).astype(int)
+
+
+def chirp(first, count):
+    """Full-scale chirp of period 64 by sample index, whose 64-point spectrum is flat."""
+    phase = np.pi * (np.arange(first, first + count) % model.POINTS) ** 2 / model.POINTS
+    return complex_samples(127 * np.exp(-1j * phase))
+
+
+def half_band(first, count):
+    """Tones at the centres of channels 0 to 31 alone, with Schroeder phases to keep the peak low."""
+    channels = np.arange(model.POINTS // 2)
+    offsets = np.pi * channels ** 2 / len(channels)
+
+    def tones(index):
+        return np.exp(1j * (2 * np.pi * np.outer(index, channels) / model.POINTS + offsets)).sum(axis=1)
+
+    period = tones(np.arange(model.POINTS))
+    scale = 126 / max(np.abs(period.real).max(), np.abs(period.imag).max())
+    return complex_samples(scale * tones(np.arange(first, first + count)))
+
+
+def at_limit(value):
+    return value in (127, -128)
+
+
 # FFT CLAMPS BY STAGE
 
 class ClampRecord(model.FixedArithmetic):
@@ -372,6 +409,102 @@
                 assert clamps == [(kind, stage)], f"saturate seg{segment} block {block.number} lane {lane}: {clamps}"
 
 
+def paced_stream(count):
+    stream = Stream()
+    stream.paced(count)
+    stream.idle(TAIL_CYCLES)
+    return stream
+
+
+def clamping_blocks(result, lane):
+    return [index for index, block in enumerate(result.blocks) if block.input_saturation >> lane & 1]
+
+
+def input_saturation(root, width):
+    case = Case("input_saturation", root, width)
+    rng = np.random.default_rng(1001)
+
+    # At requant_shift 0 a chirp lane clamps in every channel and noise from -4 to 3 in none, so each
+    # lane's clamps are placed by where its chirp is.
+
+    # Seg0: each lane alone clamps, lane i in the blocks after sample 54 (8 + 16i), which leaves the bench
+    # time to read and clear the status between lanes while the stream goes on. A level of 8 for one block
+    # on Q alone (lane 0) or on I alone (lane 1) clamps that part of channel 0 in one block, and lanes 2
+    # and 3 carry the chirp.
+    samples = random_samples(rng, blocks_of(72), -4, 3)
+    for lane in range(model.LANES):
+        first = blocks_of(8 + 16 * lane)
+        if lane < 2:
+            samples[first:first + blocks_of(1), lane] = (0, 8) if lane == 0 else (8, 0)
+        else:
+            samples[first:first + blocks_of(1), lane] = chirp(first, blocks_of(1))
+    result = case.segment(paced_stream(blocks_of(72)), samples, PROTOTYPE_A, requant_shift=0, gap_seed=1002)
+    assert all(block.input_saturation in (0, 1, 2, 4, 8) for block in result.blocks)
+    for lane in range(model.LANES):
+        clamped = clamping_blocks(result, lane)
+        assert clamped and clamped == list(range(clamped[0], clamped[-1] + 1)), f"lane {lane}: {clamped}"
+        if lane:
+            assert clamped[0] - clamping_blocks(result, lane - 1)[-1] > 10, f"lane {lane} follows too soon"
+    for block in result.blocks:
+        for lane, part in ((0, 0), (1, 1)):
+            channels = model.partition_block(samples[:, lane, :], PROTOTYPE_A, block.number, width).channels
+            assert not any(model.requantize(pair[part], 0)[1] for pair in channels), f"lane {lane} clamps {'IQ'[part]}"
+
+    # Seg1 is for clear_status with requant_shift 7 in the middle of the stream. Lane 1 carries the chirp at a
+    # tenth of full scale, which clamps nowhere and leaves no word the same at shifts 0 and 7. Lane 2 clamps in
+    # every channel of some blocks, and later in channels 0 to 31 alone, which are the even write positions.
+    # The bench tells a clamp by a value at the limit, so no value that does not clamp may be there.
+    first = len(case.history)
+    samples = random_samples(rng, blocks_of(50), -4, 3)
+    samples[:, 1] = np.round(chirp(first, blocks_of(50)) / 10.0)
+    samples[blocks_of(4):blocks_of(10), 2] = chirp(first + blocks_of(4), blocks_of(6))
+    samples[blocks_of(26):blocks_of(44), 2] = half_band(first + blocks_of(26), blocks_of(18))
+    result = case.segment(paced_stream(blocks_of(50)), samples, PROTOTYPE_A, requant_shift=0, restart=False,
+                          gap_seed=1003)
+    assert result.input_saturation == 0b0100
+    half = 0
+    for block in result.blocks:
+        for channel, word in enumerate(block.words):
+            for lane in range(model.LANES):
+                field = word >> (16 * lane) & 0xFFFF
+                limit = at_limit((field >> 8 ^ 0x80) - 0x80) or at_limit((field & 0xFF ^ 0x80) - 0x80)
+                assert limit == bool(block.clamps[channel] >> lane & 1), f"block {block.number} channel {channel}"
+        half += block.clamps == [0b0100] * (model.POINTS // 2) + [0] * (model.POINTS // 2)
+    everywhere = sum(lanes_clamped_everywhere(block) == 0b0100 for block in result.blocks)
+    assert everywhere >= 3 and half >= 6, (everywhere, half)
+
+    # Seg2: every lane clamps early, and lane 2 carries the chirp throughout, so that when rst_n cuts the
+    # stream after sample 1040 every history row of lane 2 holds the chirp at its own index modulo 64.
+    samples = random_samples(rng, blocks_of(28), -4, 3)
+    samples[:, 2] = chirp(0, blocks_of(28))
+    for lane in (0, 1, 3):
+        samples[blocks_of(5):blocks_of(6), lane] = chirp(blocks_of(5), blocks_of(1))
+    result = case.segment(paced_stream(blocks_of(28)), samples, PROTOTYPE_A, requant_shift=0, gap_seed=1004)
+    assert result.blocks[5].number == 10 and result.input_saturation == 0xF
+    assert all(block.input_saturation == 0b0100 for block in result.blocks[6:])
+
+    # Seg3 restarts after that rst_n. Its suppressed blocks see lane 2's chirp alone and run at shift 0,
+    # while the output blocks run at shift 7, which never clamps.
+    samples = random_samples(rng, blocks_of(12), -4, 3)
+    samples[:blocks_of(4), 2] = chirp(0, blocks_of(4))
+    history = chirp(0, 1024)
+    for number in range(1, model.SUPPRESSED_BLOCKS + 1):
+        channels = model.partition_block(history, PROTOTYPE_A, number, width).channels
+        assert any(model.requantize(value, 0)[1] for pair in channels for value in pair), f"suppressed block {number}"
+    result = case.segment(paced_stream(blocks_of(12)), samples, PROTOTYPE_A, requant_shift=7, gap_seed=1005)
+    assert not result.saturation and result.input_saturation == 0
+
+    # Seg4 goes on from seg3 with every lane clamping early and none later.
+    first = len(case.history)
+    samples = random_samples(rng, blocks_of(44), -4, 3)
+    for lane in range(model.LANES):
+        samples[blocks_of(1):blocks_of(2), lane] = chirp(first + blocks_of(1), blocks_of(1))
+    result = case.segment(paced_stream(blocks_of(44)), samples, PROTOTYPE_A, requant_shift=0, restart=False,
+                          gap_seed=1006)
+    assert result.input_saturation == 0xF
+    assert all(block.input_saturation == 0 for block in result.blocks[6:])
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--fft-width", type=int, default=model.FFT_WIDTH)
@@ -388,6 +521,7 @@
     restarted_segments("bist", 2, root, width, 801)
     restarted_segments("reset", 3, root, width, 901)
     saturate(root, width)
+    input_saturation(root, width)
 
     total = sum(path.stat().st_size for path in root.rglob("*.hex"))
     print(f"{total} bytes in {root}")
--- a/model/pfb_model.py
+++ b/model/pfb_model.py
@@ -238,6 +238,14 @@
     fft_sat: int
     butterfly_clamped: bool
     mute_clamped: bool
+    clamps: list            # by channel, bit i set when the requantization clamped lane i's I or Q
+
+    @property
+    def input_saturation(self):
+        mask = 0
+        for lanes in self.clamps:
+            mask |= lanes
+        return mask
 
 
 def pack_lane(real, imag):
@@ -250,7 +258,7 @@
     samples has shape (count, LANES, 2): I and Q of every lane by sample index.
     """
     words = [0] * POINTS
-    saturation = False
+    clamps = [0] * POINTS
     filter_sat = 0
     fft_sat = 0
     butterfly_clamped = False
@@ -265,9 +273,10 @@
         for channel, (real, imag) in enumerate(result.channels):
             real, real_clamped = requantize(real, requant_shift)
             imag, imag_clamped = requantize(imag, requant_shift)
-            saturation |= real_clamped or imag_clamped
+            clamps[channel] |= (real_clamped or imag_clamped) << lane
             words[channel] |= pack_lane(real, imag) << (16 * lane)
-    return BlockResult(number, cycle, words, saturation, filter_sat, fft_sat, butterfly_clamped, mute_clamped)
+    saturation = any(clamps)
+    return BlockResult(number, cycle, words, saturation, filter_sat, fft_sat, butterfly_clamped, mute_clamped, clamps)
 
 
 # STREAM
@@ -283,6 +292,13 @@
         return any(block.saturation for block in self.blocks)
 
     @property
+    def input_saturation(self):
+        mask = 0
+        for block in self.blocks:
+            mask |= block.input_saturation
+        return mask
+
+    @property
     def filter_sat(self):
         mask = 0
         for block in self.blocks:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -164,6 +164,38 @@
     assert model.requantize(2047, 5) == (64, False)
 
 
+def test_input_saturation_marks_the_clamping_lane():
+    samples = np.zeros((model.ADVANCE * 6, model.LANES, 2), dtype=int)
+    samples[:, 1, 0] = 127
+    coefs = np.full(model.WINDOW, 100)
+    block = model.output_block(samples, coefs, 5, 0, requant_shift=0, lane_mute=0)
+    assert block.clamps[0] == 0b0010 and not any(block.clamps[1:])
+    assert block.input_saturation == 0b0010 and block.saturation
+    muted = model.output_block(samples, coefs, 5, 0, requant_shift=0, lane_mute=0b0010)
+    assert muted.input_saturation == 0 and not muted.saturation
+    shifted = model.output_block(samples, coefs, 5, 0, requant_shift=7, lane_mute=0)
+    assert shifted.input_saturation == 0 and not shifted.saturation
+
+
+def test_input_saturation_follows_requantization():
+    rng = np.random.default_rng(7)
+    samples = rng.integers(-128, 128, size=(700, model.LANES, 2))
+    coefs = rng.integers(-600, 600, size=model.WINDOW)
+    blocks = []
+    for number in (5, 9, 12):
+        block = model.output_block(samples, coefs, number, 0, requant_shift=2, lane_mute=0)
+        for lane in range(model.LANES):
+            channels = model.partition_block(samples[:, lane, :], coefs, number).channels
+            for channel, pair in enumerate(channels):
+                clamped = any(model.requantize(value, 2)[1] for value in pair)
+                assert (block.clamps[channel] >> lane & 1) == clamped
+        assert block.saturation == (block.input_saturation != 0)
+        blocks.append(block)
+    segment = model.SegmentResult(blocks, False, [])
+    assert segment.input_saturation == blocks[0].input_saturation | blocks[1].input_saturation | blocks[2].input_saturation
+    assert 0 < segment.input_saturation
+
+
 def test_paced_stream_ends_blocks_every_64_cycles():
     valid = [(c + 1) * 27 // 32 > c * 27 // 32 for c in range(32 * 40)]
     ends = model.block_ends(valid)
