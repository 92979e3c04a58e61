DESIGN moved ;
END DESIGN
