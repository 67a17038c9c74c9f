--- model/gba_model_pkg.sv
+++ build/eco/model/gba_model_pkg.sv
@@ -6,6 +6,7 @@
 
     logic [ROW_W:0] rows[$];
     longint unsigned ooo_total;
+    int ooo_beats[$];
 
     // stream state
     bit first_row;
@@ -26,6 +27,7 @@
     function void reset();
       rows.delete();
       ooo_total = 0;
+      ooo_beats.delete();
       first_row = 1;
       previous_key = '0;
       carry_valid = 0;
@@ -112,9 +114,19 @@
       end
 
       ooo_total += out_of_order;
+      ooo_beats.push_back(out_of_order);
       return out_of_order;
     endfunction
 
+    // A clear keeps the rows of the beats from first_kept on, counted from
+    // reset, whose increments reach the count at the clearing edge or later.
+    function void clear_ooo(int first_kept);
+      ooo_total = 0;
+      for (int index = first_kept; index < ooo_beats.size(); index++) begin
+        ooo_total += ooo_beats[index];
+      end
+    endfunction
+
   endclass
 
 endpackage
