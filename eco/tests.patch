--- a/tests/unit/pmul/summarize.py
+++ b/tests/unit/pmul/summarize.py
@@ -16,10 +16,10 @@
 KEY_EXCHANGE_BUDGET_AT_TWO = 5000000
 
 # multiplications per program from the listing, pm_start_step 0
-POINT_CHECK_ISSUES = 5
+POINT_CHECK_ISSUES = 6
 KEYGEN_ISSUES = 6947
 ECDH_ISSUES = 6934
-SIGN_ISSUES = 7424
+SIGN_ISSUES = 7425
 
 
 def main():
