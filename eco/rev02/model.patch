# ---------------------------------------------------------------
# model.patch  Operation 3 and ID of revision 0x02 in the model
# ---------------------------------------------------------------

--- a/model/peu_model.py
+++ b/model/peu_model.py
@@ -32,8 +32,12 @@
 OP_AND         = 1
 OP_OR          = 2
 OP_NONE_ALT    = 3
+OP_AND_NOT     = 3
 
-ID_VALUE       = 0x50455501
+# Operation 3 writes the result in revision 0x01, prior AND NOT result from 0x02 on
+REVISION       = 0x02
+ID_DEVICE      = 0x50455500
+ID_VALUE       = ID_DEVICE | REVISION
 
 ADDRESS_ID          = 0x0000
 ADDRESS_STATUS      = 0x0004
@@ -245,11 +249,13 @@
     return int(matched != program.negate)
 
 
-def combine(op, prior, result):
+def combine(op, prior, result, revision=REVISION):
     if op == OP_AND:
         return prior & result
     if op == OP_OR:
         return prior | result
+    if op == OP_AND_NOT and revision >= 0x02:
+        return prior & (result ^ 1)
     return result
 
 
@@ -377,9 +383,10 @@
 
 
 class Lane:
-    def __init__(self, index, pattern_chars):
+    def __init__(self, index, pattern_chars, revision=REVISION):
         self.index = index
         self.pattern_chars = pattern_chars
+        self.revision = revision
         self.results = {}
         self.reset()
 
@@ -541,7 +548,7 @@
                 prior_bit = descriptor.prior_value & 1
             else:
                 prior_bit = prior_bits[row >> 3] >> (row & 7) & 1
-            bits[row] = combine(descriptor.op, prior_bit, result)
+            bits[row] = combine(descriptor.op, prior_bit, result, self.revision)
 
         self.rows_done += rows
         count = group_words(descriptor)
@@ -575,9 +582,10 @@
 # ---------------------------------------------------------------
 
 class Peu:
-    def __init__(self, pattern_chars=PATTERN_CHARS):
+    def __init__(self, pattern_chars=PATTERN_CHARS, revision=REVISION):
         self.pattern_chars = pattern_chars
-        self.lanes = [Lane(n, pattern_chars) for n in range(LANES)]
+        self.revision = revision
+        self.lanes = [Lane(n, pattern_chars, revision) for n in range(LANES)]
         self.reset_registers()
 
     def reset_registers(self):
@@ -616,7 +624,7 @@
     def read(self, address):
         address &= 0xFFFC
         if address == ADDRESS_ID:
-            return ID_VALUE
+            return ID_DEVICE | self.revision
         if address == ADDRESS_STATUS:
             status = 0
             for lane in self.lanes:
@@ -673,8 +681,8 @@
     return "R %04x %08x" % (address, data & 0xFFFFFFFF)
 
 
-def check_vectors(lines, pattern_chars=PATTERN_CHARS):
-    model = Peu(pattern_chars)
+def check_vectors(lines, pattern_chars=PATTERN_CHARS, revision=REVISION):
+    model = Peu(pattern_chars, revision)
     errors = []
     expected = []
 
@@ -751,12 +759,13 @@
         description="Check vector files against the reference model.")
     parser.add_argument("files", nargs="+")
     parser.add_argument("--pattern-chars", type=int, default=PATTERN_CHARS)
+    parser.add_argument("--revision", type=lambda text: int(text, 0), default=REVISION)
     options = parser.parse_args(arguments)
 
     failed = 0
     for path in options.files:
         with open(path) as handle:
-            errors = check_vectors(handle.read().splitlines(), options.pattern_chars)
+            errors = check_vectors(handle.read().splitlines(), options.pattern_chars, options.revision)
         for error in errors[:20]:
             print("%s: %s" % (path, error))
         print("%s %s" % ("FAIL" if errors else "PASS", path))
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -520,10 +520,14 @@
             send(self.peu, 0, model.TYPE_CODES, model.codes_message([0, 3] * 4, 2))
         result = [row % 2 == 0 for row in range(8)]
         expected = {0: result, 1: [a and b for a, b in zip(prior, result)],
-                    2: [a or b for a, b in zip(prior, result)], 3: result}
+                    2: [a or b for a, b in zip(prior, result)], 3: [a and not b for a, b in zip(prior, result)]}
         words = words_of(self.peu, 0)
         for op in range(4):
             self.assertEqual(words[op][2], sum(int(bit) << row for row, bit in enumerate(expected[op])))
+        for prior_bit in (0, 1):
+            for result_bit in (0, 1):
+                self.assertEqual(model.combine(model.OP_AND_NOT, prior_bit, result_bit), prior_bit & (1 - result_bit))
+                self.assertEqual(model.combine(model.OP_AND_NOT, prior_bit, result_bit, 0x01), result_bit)
         push(self.peu, 0, model.Descriptor(width=2, slot=5, op=model.OP_OR, prior_value=1, rows=8))
         send(self.peu, 0, model.TYPE_CODES, model.codes_message([3] * 8, 2))
         self.assertEqual(words_of(self.peu, 0)[0][2], 0xFF)
@@ -581,6 +585,8 @@
 
     def test_registers(self):
         peu = self.peu
+        self.assertEqual(model.ID_VALUE, 0x50455502)
+        self.assertEqual(model.Peu(revision=0x01).read(0x0000), 0x50455501)
         self.assertEqual(peu.read(0x0000), model.ID_VALUE)
         self.assertEqual(peu.read(0x0003), model.ID_VALUE)
         peu.write(0x0000, 0)
