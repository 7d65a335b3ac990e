--- tests/reset_xcheck_tb.sv
+++ tests/reset_xcheck_tb.sv
@@ -388,7 +388,7 @@
       begin
         reg_read(8'h00, id_value);
         id_read = 1'b1;
-        if (id_value !== 32'h4D53_4301) fail($sformatf("ID register reads %h", id_value));
+        if (id_value !== 32'h4D53_4302) fail($sformatf("ID register reads %h", id_value));
       end
     join
 
