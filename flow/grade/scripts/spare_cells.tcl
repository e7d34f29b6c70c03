# placeholder until spare cells are written
puts "Spare cells: none yet"
