// Top-level header with three hot tables, for the instance count check

module tsu_hot_tables_3 #(
  parameter int HOT_TABLES = 3
) ();
endmodule
