Release 1.1, bench side: the model gives a saturated carrier a CSI of zero, and the bench reads
its cases from +cases and checks the CSI of carriers clipped in I, in Q, in both and in neither.

The model marks each expected carrier with its I and Q clips (carriers.hex bits 42:41), so that
the fullscale run can count the carriers of each kind that it saw.

--- a/model/terrace_model.py
+++ b/model/terrace_model.py
@@ -251,11 +251,13 @@
 
 
 def equalize(z_real, z_imag, w_real, w_imag, g_shift):
-    y_real = z_real * w_real - z_imag * w_imag
-    y_imag = z_real * w_imag + z_imag * w_real
-    carrier_real, clip_real = sat(rnd(y_real, g_shift), 16)
-    carrier_imag, clip_imag = sat(rnd(y_imag, g_shift), 16)
-    return carrier_real, carrier_imag, clip_real or clip_imag
+    """Carriers and the clips of each, bit 0 for I and bit 1 for Q."""
+    y_real = rnd(z_real * w_real - z_imag * w_imag, g_shift)
+    y_imag = rnd(z_real * w_imag + z_imag * w_real, g_shift)
+    carrier_real, _ = sat(y_real, 16)
+    carrier_imag, _ = sat(y_imag, 16)
+    clips = np.where(carrier_real != y_real, 1, 0) | np.where(carrier_imag != y_imag, 2, 0)
+    return carrier_real, carrier_imag, clips
 
 
 def weight_memories(w_real, w_imag, csi):
@@ -354,6 +356,7 @@
     events: int
     blocks_register: int
     open_block: Block = None
+    clips: np.ndarray = None
 
 
 class Demodulator:
@@ -447,10 +450,11 @@
                 block.events |= EVENT_WEIGHT_CLIP
         elif block.kind == BODY:
             w_real, w_imag, csi = self.weights
-            carrier_real, carrier_imag, clipped = equalize(out_real, out_imag, w_real, w_imag,
-                                                           configuration.g_shift)
-            block.carriers = (carrier_real, carrier_imag, csi)
-            if clipped:
+            carrier_real, carrier_imag, clips = equalize(out_real, out_imag, w_real, w_imag,
+                                                         configuration.g_shift)
+            # a saturated carrier leaves with a CSI of zero, as an erasure
+            block.carriers = (carrier_real, carrier_imag, np.where(clips != 0, 0, csi), clips)
+            if clips.any():
                 block.events |= EVENT_CARRIER_CLIP
 
         self.record(block)
@@ -465,8 +469,8 @@
     """Run a beat stream from reset.
 
     writes holds (beat index, address, data) and a write is made before the beat of
-    that index is taken. Returns the blocks in order of their end and the expected
-    carrier and link streams."""
+    that index is taken. Returns the blocks in order of their end, the expected
+    carrier and link streams and the clips of every carrier."""
     model = Demodulator()
     pending = sorted(enumerate(writes), key=lambda item: (item[1][0], item[0]))
     position = 0
@@ -479,23 +483,26 @@
         model.take(index, beat)
 
     carriers = []
+    clips = []
     link = []
     for block in model.blocks:
         if block.carriers is not None:
-            carrier_real, carrier_imag, csi = block.carriers
+            carrier_real, carrier_imag, csi, block_clips = block.carriers
             last = np.zeros(N, dtype=np.int64)
             last[-1] = 1
             carriers.append(np.stack([carrier_real, carrier_imag, csi, last], axis=1))
+            clips.append(block_clips)
         if block.link is not None:
             words = link_beats(*block.link)
             link.extend((word, int(m == N // 2 - 1)) for m, word in enumerate(words))
 
     carriers = np.concatenate(carriers) if carriers else np.zeros((0, 4), dtype=np.int64)
+    clips = np.concatenate(clips) if clips else np.zeros(0, dtype=np.int64)
     events = 0
     for block in model.blocks:
         events |= block.events
     return Sequence(model.blocks, carriers, link, events, model.count | (model.last_kind << 16),
-                    model.block)
+                    model.block, clips)
 
 
 # schedule and cycle budget
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -187,8 +187,8 @@
 
     beat_words = [(int(beat.first) << 55) | (int(beat.last) << 54) | (int(beat.single) << 53)
                   | ((beat.kind & 3) << 51) | beat.data for beat in stream.beats]
-    carrier_words = [(int(last) << 40) | (int(csi) << 32) | ((int(imag) & 0xFFFF) << 16) | (int(real) & 0xFFFF)
-                     for real, imag, csi, last in result.carriers]
+    carrier_words = [(int(clip) << 41) | (int(last) << 40) | (int(csi) << 32) | ((int(imag) & 0xFFFF) << 16)
+                     | (int(real) & 0xFFFF) for (real, imag, csi, last), clip in zip(result.carriers, result.clips)]
     link_words = [(last << 64) | data for data, last in result.link]
     config_words = [(address << 32) | data for _, address, data in stream.writes]
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -25,7 +25,7 @@
 ``transform``              forward transform of 3,780 stored samples, with the overflow bit of each pass
 ``inverse_transform``      the same with I and Q swapped at the input and the output
 ``equalizer_weights``      Wi, Wq, CSI and the weight clip event for a CIR transform
-``equalize``               carriers and the carrier clip event for a body transform
+``equalize``               carriers and the I and Q clip of each for a body transform
 ``simulate``               expected carriers, link beats and events of a beat stream with register writes
 ``pass_schedule``          the points that each radix unit reads in every cycle of a pass
 ``frame_cycles``           cycle count of a frame for one or two radix units
--- a/tb/terrace_dft_tb.sv
+++ b/tb/terrace_dft_tb.sv
@@ -128,7 +128,7 @@
   localparam int BLOCK_CAPACITY = 256;
 
   logic [55:0] beat_memory[BEAT_CAPACITY];
-  logic [40:0] carrier_memory[CARRIER_CAPACITY];
+  logic [42:0] carrier_memory[CARRIER_CAPACITY];
   logic [64:0] link_memory[LINK_CAPACITY];
   logic [39:0] write_memory[WRITE_CAPACITY];
   logic [31:0] write_beat_memory[WRITE_CAPACITY];
@@ -136,6 +136,7 @@
   logic [31:0] blocks_memory[BLOCK_CAPACITY];
   logic [31:0] count_memory[8];
 
+  string case_folder = "tests/cases";
   string case_name = "";
   int beat_count = 0;
   int carrier_count = 0;
@@ -151,7 +152,7 @@
   int beat_block[BEAT_CAPACITY];
 
   function automatic string case_file(string name, string file);
-    return $sformatf("tests/cases/%s/%s", name, file);
+    return $sformatf("%s/%s/%s", case_folder, name, file);
   endfunction
 
   task automatic load_case(string name);
@@ -508,6 +509,10 @@
   int carrier_valid_run = 0;
   int link_valid_run = 0;
 
+  // carriers by the clips that the model gives them (bit 0 I, bit 1 Q)
+  int clip_counts[4] = '{0, 0, 0, 0};
+  int csi_faults = 0;
+
   bit carrier_held = 1'b0;
   logic [40:0] carrier_held_word = '0;
   longint carrier_held_resets = 0;
@@ -574,9 +579,15 @@
         stream_fail(carrier_faults, $sformatf("carrier beyond the %0d that case %s expects: %s", carrier_count, case_name,
                        carrier_text(carrier_word)));
       end else begin
-        if (carrier_word !== carrier_memory[carrier_index]) begin
+        logic [42:0] expected = carrier_memory[carrier_index];
+        if (carrier_word !== expected[40:0]) begin
           stream_fail(carrier_faults, $sformatf("carrier k=%0d of body %0d: expected %s, got %s", carrier_index % CARRIERS,
-                         carrier_index / CARRIERS, carrier_text(carrier_memory[carrier_index]), carrier_text(carrier_word)));
+                         carrier_index / CARRIERS, carrier_text(expected[40:0]), carrier_text(carrier_word)));
+        end
+        // the erasure of a clipped carrier is checked apart from the model's CSI as well
+        clip_counts[expected[42:41]]++;
+        if (carrier_word[39:32] !== expected[39:32] || (expected[42:41] != 2'd0 && carrier_word[39:32] !== 8'd0)) begin
+          csi_faults++;
         end
         if (carrier_index % CARRIERS == 0) note_first_output(KIND_BODY);
         if (carrier_memory[carrier_index][40]) note_frame_end();
@@ -1367,6 +1378,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_folder));
     input_random = new(64'(seed) * 5 + 1);
     carrier_random = new(64'(seed) * 5 + 2);
     link_random = new(64'(seed) * 5 + 3);
--- a/tb/terrace_dft_tb_tests.svh
+++ b/tb/terrace_dft_tb_tests.svh
@@ -108,10 +108,18 @@
     run_case("taps");
   endtask
 
+  // The bodies saturate carriers in I only, in Q only and in both, and leave others
+  // unclipped, so that every way to a CSI of zero is taken and the CSI of the rest is kept.
   task automatic test_fullscale();
     cycle_limit = 60000;
     start_up();
     run_case("fullscale", 1'b1);
+    $display("fullscale: carriers clipped in I only %0d, in Q only %0d, in both %0d, in neither %0d, CSI faults %0d",
+             clip_counts[1], clip_counts[2], clip_counts[3], clip_counts[0], csi_faults);
+    if (clip_counts[1] == 0 || clip_counts[2] == 0 || clip_counts[3] == 0 || clip_counts[0] == 0) begin
+      fail("fullscale: the carriers do not include each of I only, Q only, both and neither clipped");
+    end
+    if (csi_faults > 0) fail($sformatf("fullscale: %0d carriers with a wrong CSI", csi_faults));
   endtask
 
   task automatic test_drops();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -48,6 +48,9 @@
 =======================================  ===================================================================
 carriers and link output                 every transferred beat against ``carriers.hex`` and ``link.hex``,
                                          with ``carrier_last`` and ``sync_out_last``
+CSI of clipped carriers                  in ``fullscale``, every carrier's CSI against the model, and 0 for
+                                         each carrier that the model clips in I or Q; the run fails unless
+                                         it saw carriers clipped in I only, in Q only, in both and in neither
 stream rules                             valid never falls and the data never changes while valid is high
                                          and ready is low, except across ``rst_n``
 valid independent of ready               in ``stalls`` both sinks hold ready low at the start of every
@@ -158,7 +161,8 @@
 
 ``tb/run.sh`` builds the bench with Verilator (``--binary --timing``) and runs every
 entry of ``runs.txt`` with ``+period_ns=8`` last. Names of tests as arguments select
-runs. ``tb/run.sh --simulator`` runs the same list in the team's simulator, in four
+runs. The bench reads its cases from ``tests/cases`` unless ``+cases`` names another
+folder. ``tb/run.sh --simulator`` runs the same list in the team's simulator, in four
 states, through ``tools/bench_sim.sh``. Both print one line per run and end with
 ``N passed, M failed``, and exit with 1 when a run fails. A run passes when it exits
 with 0 and its last line is ``BENCH PASS``.
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -98,7 +98,8 @@
 ===================  ======  ===============================  ==================================================
 ``beats.hex``        14      input beat, in order             55 first, 54 last, 53 single, 52:51 kind,
                                                               50:48 zero, 47:0 ``sync_in_data``
-``carriers.hex``     11      expected carrier, in order       40 last, 39:32 CSI, 31:16 Q, 15:0 I
+``carriers.hex``     11      expected carrier, in order       42 Q clipped, 41 I clipped, 40 last, 39:32 CSI,
+                                                              31:16 Q, 15:0 I
 ``link.hex``         17      expected link output beat        64 last, 63:0 ``sync_out_data``
 ``config.hex``       10      register write, in order         39:32 address, 31:0 data
 ``config_beat.hex``  8       register write, as config.hex    number of the beat before which the write is made
