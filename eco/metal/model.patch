--- a/model/cls_model.py
+++ b/model/cls_model.py
@@ -841,3 +841,43 @@
         "list_peak":        list_peak,
         "oversize":         sum(1 for size in sizes if size > SPLIT_MAX),
     }
+
+
+# ====================================================================
+# APB register access
+# ====================================================================
+
+BLOCK_CODE = 0x434C53
+
+# Revision byte of ID, and whether a byte offset is refused
+REVISIONS = {
+    "bauru_cls":       (0x01, False),
+    "bauru_cls_eco":   (0x01, False),
+    "bauru_cls_metal": (0x02, True),
+}
+
+REG_ID          = 0x000
+REG_CTRL        = 0x004
+REG_STATUS      = 0x008
+REG_STRIPS      = 0x00C
+REG_THRESHOLD   = 0x040
+REG_COUNTER     = 0x100
+REG_RECORDS_OUT = 0x300
+
+
+def register_access(revision, address, write):
+    # Refusal with the core out of reset and no snapshot in flight, and
+    # the value of ID
+    revision_byte, offsets_refused = REVISIONS[revision]
+    identity = BLOCK_CODE << 8 | revision_byte
+    if address & 3 and offsets_refused:
+        return True, identity
+    word = address & 0xFFC
+    counter = word - REG_COUNTER
+    if word in (REG_CTRL, *range(REG_THRESHOLD, REG_THRESHOLD + 4 * STRIPS, 4)):
+        return False, identity
+    if word in (REG_ID, REG_STATUS, REG_STRIPS, REG_RECORDS_OUT):
+        return write, identity
+    if 0 <= counter < 0x40 * STRIPS and counter % 0x40 < 4 * COUNTERS:
+        return write, identity
+    return True, identity
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -605,5 +605,55 @@
             gen_cases.check_one_record_each(case, result, electrons)
 
 
+# ====================================================================
+# APB register access
+# ====================================================================
+
+class RegisterAccess(unittest.TestCase):
+
+    def test_identity_by_revision(self):
+        self.assertEqual(model.register_access("bauru_cls", model.REG_ID, False), (False, 0x434C5301))
+        self.assertEqual(model.register_access("bauru_cls_eco", model.REG_ID, False), (False, 0x434C5301))
+        self.assertEqual(model.register_access("bauru_cls_metal", model.REG_ID, False), (False, 0x434C5302))
+
+    def test_byte_offsets_reach_the_word_before_the_metal_revision(self):
+        for revision in ("bauru_cls", "bauru_cls_eco"):
+            for offset in range(1, 4):
+                self.assertFalse(model.register_access(revision, model.REG_ID + offset, False)[0])
+                self.assertFalse(model.register_access(revision, model.REG_THRESHOLD + offset, True)[0])
+                self.assertTrue(model.register_access(revision, model.REG_STATUS + offset, True)[0])
+
+    def test_metal_revision_refuses_every_byte_offset(self):
+        words = [model.REG_ID, model.REG_CTRL, model.REG_STATUS, model.REG_STRIPS,
+                 model.REG_THRESHOLD + 4 * (model.STRIPS - 1), model.REG_COUNTER + 4 * 3,
+                 model.REG_RECORDS_OUT, 0x010]
+        for word in words:
+            for offset in range(1, 4):
+                for write in (False, True):
+                    self.assertTrue(model.register_access("bauru_cls_metal", word + offset, write)[0])
+
+    def test_aligned_access_alike_in_every_revision(self):
+        for address in range(0, 0x1000, 4):
+            for write in (False, True):
+                refused = {model.register_access(revision, address, write)[0]
+                           for revision in model.REVISIONS}
+                self.assertEqual(len(refused), 1, f"{address:03x} write {write}")
+
+    def test_register_map(self):
+        last_counter = model.REG_COUNTER + 0x40 * (model.STRIPS - 1) + 4 * (model.COUNTERS - 1)
+        cases = [(model.REG_ID, False, False), (model.REG_ID, True, True),
+                 (model.REG_CTRL, False, False), (model.REG_CTRL, True, False),
+                 (model.REG_STATUS, True, True), (model.REG_STRIPS, True, True),
+                 (model.REG_THRESHOLD + 4 * (model.STRIPS - 1), True, False),
+                 (model.REG_THRESHOLD + 4 * model.STRIPS, False, True),
+                 (last_counter, False, False), (last_counter, True, True),
+                 (last_counter + 4, False, True), (model.REG_COUNTER + 0x40 * model.STRIPS, False, True),
+                 (model.REG_RECORDS_OUT, False, False), (model.REG_RECORDS_OUT + 4, False, True),
+                 (0x010, False, True), (0x0FC, False, True), (0xFFC, False, True)]
+        for address, write, refused in cases:
+            self.assertEqual(model.register_access("bauru_cls_metal", address, write)[0], refused,
+                             f"{address:03x} write {write}")
+
+
 if __name__ == "__main__":
     unittest.main()
