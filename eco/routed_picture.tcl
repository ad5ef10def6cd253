source eco/settings.tcl
read_db $build_dir/final.odb

# the display controls need the GUI, which runs headless here
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # output bus to its south-edge pins, over the clock trees
  foreach pattern {*core_clk* *datapath_clk* *input_clk* *monitor_clk* clock_delay_net_* sram_clock} {
    select -type Net -name $pattern -highlight 0
  }
  select -type Net -name sym_out_* -highlight 1
  gui::clear_selections
  gui::fit
  save_image -resolution 0.25 runs/cpr_group_south_routed.png
} false
