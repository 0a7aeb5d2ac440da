Release 1.1 frame skip, the reference model: frame_skip in the configuration, skipped frames, dma_frame modulo 4096.
Applied by make (frame-skip-source) to the copy in build/frame_skip/src with patch -p1; made with diff -ruN.

diff -ruN a/model/chios_model.py b/model/chios_model.py
--- a/model/chios_model.py
+++ b/model/chios_model.py
@@ -63,6 +63,8 @@
     init_inc: int = 0
     step: int = 0
     frame_limit: int = 0
+    # Release 1.1: frames below this number are passed over
+    frame_skip: int = 0
     # The window memory has no reset value. Zeros make a forgotten load show up as empty spectra.
     window: List[int] = field(default_factory=lambda: [0] * FRAME_STROBES)
 
@@ -85,6 +87,7 @@
             (0x01C, self.init_inc & MASK32),
             (0x020, self.step & MASK32),
             (0x024, self.frame_limit & 0xFFF),
+            (0x028, self.frame_skip & 0xFFF),
         ]
 
 
@@ -330,6 +333,11 @@
     return _pack(*x) | (_pack(*y) << 32)
 
 
+def dma_frame(number):
+    """The 12-bit frame number on the DMA port: frame f of a sweep leaves as f modulo 4096."""
+    return number & 0xFFF
+
+
 def readout_beats(Z):
     return [beat_value(Z, k) for _, k in beat_order()]
 
@@ -381,6 +389,7 @@
     frames: dict = field(default_factory=dict)
     incomplete_frames: list = field(default_factory=list)
     limited_frames: list = field(default_factory=list)
+    skipped_frames: list = field(default_factory=list)
 
     @property
     def strobe_count(self):
@@ -416,12 +425,18 @@
     s_re = _array(rx)
     s_im = _array(ry)
     limit = cfg.frame_limit & 0xFFF
+    skip = cfg.frame_skip & 0xFFF
 
     for number in range((total - 1) // FRAME_SPACING + 1):
         first = FRAME_SPACING * number
         if first + FRAME_STROBES - 1 >= total:
             result.incomplete_frames.append(number)
             continue
+        # Release 1.1: the skip and the limit compare the frame number itself, which has no bound, so in a sweep of more
+        # than 4,096 frames neither acts again on the 12-bit numbers that dma_frame carries
+        if number < skip:
+            result.skipped_frames.append(number)
+            continue
         if limit and number >= limit:
             result.limited_frames.append(number)
             continue
