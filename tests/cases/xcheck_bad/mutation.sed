s/res_valid <= 1'b0;/res_valid <= res_valid;/
s/res_valid <= tag_valid\[LAST\];/res_valid <= res_valid | tag_valid[LAST];/
