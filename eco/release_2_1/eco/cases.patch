--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -31,8 +31,10 @@
 REG_EDGE = 0x01C
 REG_CONTRAST = 0x020
 REG_MODE = 0x024
+REG_REVISION = 0x028
 REG_RATIO = 0x100
 ID_VALUE = 0x53485000 + m.RADIUS
+REVISION_VALUE = 1
 
 # bits held by each staged register
 STAGED_MASKS = {REG_WIDTH: 0x7FF, REG_HEIGHT: 0x7FF, REG_MARGIN: 0x3FF, REG_EDGE: 0xFFF, REG_CONTRAST: 0x1FFF}
@@ -962,10 +964,15 @@
     case.read(REG_ID, ID_VALUE)
     case.read(REG_FRAME_COUNT, 0)
     # MODE is 0 after presetn and staged like the others, and the first commit is still pending
-    unlisted = (0x028, 0x02C, 0x0FC, 0x180, 0x200, 0xFFC)
+    unlisted = (0x02C, 0x0FC, 0x180, 0x200, 0xFFC)
     case.read(REG_MODE | 1, 0)
     case.write(REG_MODE, 1, error=True)
     case.read(REG_MODE, 0)
+    # REVISION is read-only, so a write to it is refused and changes nothing
+    case.read(REG_REVISION, REVISION_VALUE)
+    case.write(REG_REVISION, rng.randrange(1 << 32), error=True)
+    case.read(REG_REVISION, REVISION_VALUE)
+    case.read(REG_REVISION | 3, REVISION_VALUE)
     for address in unlisted:
         case.read_error(address)
         case.write(address, rng.randrange(1 << 32), error=True)
@@ -1355,6 +1362,7 @@
     case.send(contiguous=True)
     case.wait_sent(len(case.inputs) - per_frame - 200)
     case.apb_reset()
+    case.read(REG_REVISION, REVISION_VALUE)
     case.read(REG_ID, ID_VALUE)
     case.read(REG_STATUS, 0)
     case.read(REG_FRAME_COUNT, 0)
