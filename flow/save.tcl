write_db $level_dir/$stage.odb
write_def $level_dir/$stage.def
