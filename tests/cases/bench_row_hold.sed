# Lose a row write that waited for the page walk
s/      row_held <= row_wait \&\& !row_go;/      row_held <= 1'b0;/
