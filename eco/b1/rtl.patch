diff -ruN a/rtl/gtpu_pkg.sv b/rtl/gtpu_pkg.sv
--- a/rtl/gtpu_pkg.sv
+++ b/rtl/gtpu_pkg.sv
@@ -108,7 +108,8 @@
     REASON_NOT_GTPU      = 4'd8,
     REASON_BAD_GTPU      = 4'd9,
     REASON_BAD_EXT_CHAIN = 4'd10,
-    REASON_FRAMING       = 4'd11
+    REASON_FRAMING       = 4'd11,
+    REASON_IP_OPTIONS    = 4'd12
   } reason_t;
 
   // session context word, one per session
diff -ruN a/rtl/parser/gtpu_parser.sv b/rtl/parser/gtpu_parser.sv
--- a/rtl/parser/gtpu_parser.sv
+++ b/rtl/parser/gtpu_parser.sv
@@ -47,6 +47,7 @@
   logic [15:0]       ip_payload;
   logic [3:0]        ip_header_words;
   logic [15:5]       ip_select;
+  logic              ip_options;
 
   // P2
   logic              align_valid;
@@ -61,6 +62,7 @@
   logic [15:0]       align_ip_payload;
   logic [3:0]        align_header_words;
   logic [4:0]        align_segment_limit;
+  logic              align_options;
 
   // P3
   logic              gtp_valid;
@@ -151,7 +153,8 @@
     .out_fault        (ip_fault),
     .out_ip_payload   (ip_payload),
     .out_header_words (ip_header_words),
-    .out_select       (ip_select)
+    .out_select       (ip_select),
+    .out_options      (ip_options)
   );
 
   gtpu_parser_align u_align (
@@ -167,6 +170,7 @@
     .in_fault          (ip_fault),
     .in_ip_payload     (ip_payload),
     .in_header_words   (ip_header_words),
+    .in_options        (ip_options),
     .out_valid         (align_valid),
     .out_words         (align_words),
     .out_length_bytes  (align_length_bytes),
@@ -178,7 +182,8 @@
     .out_fault         (align_fault),
     .out_ip_payload    (align_ip_payload),
     .out_header_words  (align_header_words),
-    .out_segment_limit (align_segment_limit)
+    .out_segment_limit (align_segment_limit),
+    .out_options       (align_options)
   );
 
   gtpu_parser_gtp u_gtp (
@@ -196,6 +201,7 @@
     .in_ip_payload      (align_ip_payload),
     .in_header_words    (align_header_words),
     .in_segment_limit   (align_segment_limit),
+    .in_options         (align_options),
     .out_valid          (gtp_valid),
     .out_handle         (gtp_handle),
     .out_length         (gtp_length),
diff -ruN a/rtl/parser/gtpu_parser_align.sv b/rtl/parser/gtpu_parser_align.sv
--- a/rtl/parser/gtpu_parser_align.sv
+++ b/rtl/parser/gtpu_parser_align.sv
@@ -12,6 +12,7 @@
   input  logic              in_fault,
   input  logic [15:0]       in_ip_payload,
   input  logic [3:0]        in_header_words,
+  input  logic              in_options,
   output logic              out_valid,
   output logic [4:0][31:0]  out_words,
   output logic [26:5][7:0]  out_length_bytes,
@@ -23,7 +24,8 @@
   output logic              out_fault,
   output logic [15:0]       out_ip_payload,
   output logic [3:0]        out_header_words,
-  output logic [4:0]        out_segment_limit
+  output logic [4:0]        out_segment_limit,
+  output logic              out_options
 );
 
   // Every IP header length is a whole number of 32-bit words, so the shift is an 11-way
@@ -80,6 +82,7 @@
       out_ip_payload <= in_ip_payload;
       out_header_words <= in_header_words;
       out_segment_limit <= 5'(6'd32 - {2'b00, in_header_words});
+      out_options <= in_options;
     end
   end
 
diff -ruN a/rtl/parser/gtpu_parser_gtp.sv b/rtl/parser/gtpu_parser_gtp.sv
--- a/rtl/parser/gtpu_parser_gtp.sv
+++ b/rtl/parser/gtpu_parser_gtp.sv
@@ -16,6 +16,7 @@
   input  logic [15:0]       in_ip_payload,
   input  logic [3:0]        in_header_words,
   input  logic [4:0]        in_segment_limit,
+  input  logic              in_options,
   output logic              out_valid,
   output logic [15:0]       out_handle,
   output logic [15:0]       out_length,
@@ -53,6 +54,7 @@
   logic [15:0]      seq;
   logic             udp_bad;
   logic             bad_ip;
+  logic             ip_options;
   logic             not_gtpu;
   logic             bad_gtpu;
   logic             reached;
@@ -77,9 +79,10 @@
   // header checks
   assign udp_bad = (udp_length < 16'd16) || (udp_length > in_ip_payload);
   assign bad_ip = in_fault || udp_bad;
+  assign ip_options = !bad_ip && in_options;
   assign not_gtpu = dst_port != 16'd2152;
   assign bad_gtpu = (flags[7:5] != 3'd1) || !flags[4] || ({1'b0, gtp_length} + 17'd16 > {1'b0, udp_length});
-  assign reached = !bad_ip && !not_gtpu;
+  assign reached = !bad_ip && !ip_options && !not_gtpu;
 
   // first check that fails
   assign udp_offset = {2'b00, in_header_words, 2'b00};
@@ -87,6 +90,9 @@
     if (bad_ip) begin
       early_reason = REASON_BAD_IP;
       early_offset = 8'd0;
+    end else if (ip_options) begin
+      early_reason = REASON_IP_OPTIONS;
+      early_offset = 8'd20;
     end else if (not_gtpu) begin
       early_reason = REASON_NOT_GTPU;
       early_offset = udp_offset;
@@ -140,7 +146,7 @@
       out_seq_valid <= reached && flags[1];
       out_msg_type <= reached ? msg_type : 8'd0;
       out_gtp_length <= reached ? gtp_length : 16'd0;
-      out_early_fault <= bad_ip || not_gtpu || bad_gtpu;
+      out_early_fault <= bad_ip || ip_options || not_gtpu || bad_gtpu;
       out_early_reason <= early_reason;
       out_early_offset <= early_offset;
       out_message_reason <= message_reason;
diff -ruN a/rtl/parser/gtpu_parser_ip.sv b/rtl/parser/gtpu_parser_ip.sv
--- a/rtl/parser/gtpu_parser_ip.sv
+++ b/rtl/parser/gtpu_parser_ip.sv
@@ -17,7 +17,8 @@
   output logic              out_fault,
   output logic [15:0]       out_ip_payload,
   output logic [3:0]        out_header_words,
-  output logic [15:5]       out_select
+  output logic [15:5]       out_select,
+  output logic              out_options
 );
 
   logic [63:0][7:0] header;
@@ -100,6 +101,7 @@
       for (int w = 5; w <= 15; w++) begin
         out_select[w] <= (header_words == 4'(w));
       end
+      out_options <= (version == 4'd4) && (ihl > 4'd5);
     end
   end
 
