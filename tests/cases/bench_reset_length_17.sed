s/!reset_sync \[\*16\];/!reset_sync [*17];/
